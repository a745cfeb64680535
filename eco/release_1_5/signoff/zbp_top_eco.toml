# Zelkova-BP top-level sign-off, release 1.5 (metal-only revision)
# The revised RTL and bench are eco/release_1_5.patch applied to the copy of
# the tree in build/eco (make eco-tree). The ECO's database is the flow
# variant eco; odb can name another database of the same netlist, such as
# the patched start that make eco-proof proves before routing.
include = "signoff/zbp_top.limits.toml"
design = "designs/zbp_top_eco.json"
patience = 4

[vars]
odb = "build/zbp_top/results/ihp-sg13g2/zbp_top/eco/6_final.odb"

[files]
synth = "build/zbp_top/results/ihp-sg13g2/zbp_top/eco/1_2_yosys.v"
odb = "$odb"
gds = "build/zbp_top/results/ihp-sg13g2/zbp_top/eco/6_final.gds"

# Release 1.4's routed top, which the ECO may change in metal only
# The supply grid's layers (TopMetal1, TopMetal2 and their vias) must stay
# as they are. nets_rerouted counts the nets whose wires changed below them.
[frozen]
start = "build/zbp_top/results/ihp-sg13g2/zbp_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]

[[mode]]
name = "func"
sdc = ["constraints/zbp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zbp_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/zbp_top/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "zbp_part"
lef = "build/zbp_part/abstract/zbp_part.lef"
gds = "build/zbp_part/results/ihp-sg13g2/zbp_part/base/6_final.gds"
lib = { slow = "build/zbp_part/abstract/zbp_part_slow.lib", fast = "build/zbp_part/abstract/zbp_part_fast.lib", typical = "build/zbp_part/abstract/zbp_part_typ.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added by the flow after synthesis"

# Scan lockup latches
# The stitching adds one where a chain passes from one clock tree to another.
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches between the core, view and TAP clock trees on scan chain 8; they hold a shifted bit for half a tck period and feed only scan inputs"

# Ports that the specification gives no budget: the test pins in func and
# bist, every data pin in scan test (all timed on tck, the tester's 20 ns
# strobe), and the clock, reset and static test inputs, which take only the
# driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Supply enters at the chip ring's twelve taps, three VDD and three VSS on each
# of the north and south edges, on the TopMetal2 core ring (flow/zbp_top/pdn.tcl)
[power]
sources.VDD = [["TopMetal2", 436.40, 2595.28], ["TopMetal2", 2182.00, 2595.28], ["TopMetal2", 3927.60, 2595.28],
               ["TopMetal2", 436.40, 20.48], ["TopMetal2", 2182.00, 20.48], ["TopMetal2", 3927.60, 20.48]]
sources.VSS = [["TopMetal2", 1309.20, 2570.28], ["TopMetal2", 3054.80, 2570.28], ["TopMetal2", 4800.40, 2570.28],
               ["TopMetal2", 1309.20, 45.48], ["TopMetal2", 3054.80, 45.48], ["TopMetal2", 4800.40, 45.48]]

# Clock and reset crossings (doc/plan.rst, Clocks and resets)
# In scan test the reset synchronizers pass the raw resets (review R4), so
# the resets reach every register there, timed on tck. The bench's run
# reset_tap resets every domain in scan mode.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "view_rst_n", "trst_n"]
modes = ["shift"]
reason = "scan test: zbp_rst_sync passes each raw reset in scan_mode, so a reset reaches the registers directly while the tester holds the clocks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "view_rst_n", "trst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop zbp_rst_sync in every domain it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_view_fifo.wr_gray", "u_view_fifo.wr_binary[4]", "u_view_fifo.rd_gray", "u_clk_ctrl.view_gate_en",
        "u_clk_ctrl.clock_on_core", "u_cfg.active_enable", "u_cfg.bist_state", "u_cfg.level", "u_cfg.sticky",
        "u_mbist.bist_ack", "u_mbist.busy", "u_mbist.done", "u_mbist.fail", "u_mbist.part_failed",
        "u_mbist.ring_failed", "u_tap.bist_req"]
reason = "view FIFO Gray pointers (the top bit of the binary write pointer is the Gray pointer's top bit, which synthesis merged), the view gate state, and the BIST request, acknowledge and level status between the core and the TAP, each through a two-flop zbp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_view_fifo.g_entry[*].entry"]
reason = "view FIFO words, read on core_clk only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out*", "u_part*.scan_in*"]
modes = ["func", "bist"]
reason = "scan ports carry nothing in operation: scan_en is held at 0, so every scan mux takes its functional input and the partitions' scan outputs and the top's scan_in reach only scan data pins and scan_out"
