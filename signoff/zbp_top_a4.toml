# Zelkova-BP 16-angle derivative, top-level sign-off
include = "signoff/zbp_top_a4.limits.toml"
design = "designs/zbp_top_a4.json"
patience = 5

# The build folder, which a run in another folder gives with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/zbp_top_a4/results/ihp-sg13g2/zbp_top_a4/base/1_2_yosys.v"
odb = "$build/zbp_top_a4/results/ihp-sg13g2/zbp_top_a4/base/6_final.odb"
gds = "$build/zbp_top_a4/results/ihp-sg13g2/zbp_top_a4/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zbp_top_a4/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zbp_top_a4/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/zbp_top_a4/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "zbp_part_a4"
lef = "$build/zbp_part_a4/abstract/zbp_part_a4.lef"
gds = "$build/zbp_part_a4/results/ihp-sg13g2/zbp_part_a4/base/6_final.gds"
report = "$build/signoff/zbp_part_a4/report.json"
lib = { slow = "$build/zbp_part_a4/abstract/zbp_part_a4_slow.lib", fast = "$build/zbp_part_a4/abstract/zbp_part_a4_fast.lib", typical = "$build/zbp_part_a4/abstract/zbp_part_a4_typ.lib" }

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
# of the north and south edges, on the TopMetal2 core ring, at the fractions
# of the width that flow/zbp_top/taps.tcl writes
[power]
sources.VDD = [["TopMetal2", 478.48, 2848.54], ["TopMetal2", 2392.40, 2848.54], ["TopMetal2", 4306.32, 2848.54],
               ["TopMetal2", 478.48, 20.48], ["TopMetal2", 2392.40, 20.48], ["TopMetal2", 4306.32, 20.48]]
sources.VSS = [["TopMetal2", 1435.44, 2823.54], ["TopMetal2", 3349.36, 2823.54], ["TopMetal2", 5263.28, 2823.54],
               ["TopMetal2", 1435.44, 45.48], ["TopMetal2", 3349.36, 45.48], ["TopMetal2", 5263.28, 45.48]]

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
to = ["u_core_rst_sync.stage*", "u_view_rst_sync.stage*", "u_tap_rst_sync.stage*"]
reason = "each reset is asserted asynchronously and released through the two-flop zbp_rst_sync of its own domain, whose stages take the pin directly; no other register sees a reset pin"

# view_tready closes at once on a core reset, at the port alone
[[crossing]]
scheme = "other"
from = ["u_view_fifo.core_request"]
to = ["view_tready"]
reason = "a core reset sets the view FIFO's core_request asynchronously, which takes view_tready to 0 at once, as the interface asks until the reset has ended in both domains; a word that the sender counts at that edge is a transfer in flight, which a core reset loses, and the port opens again only through the write side's hold, on view_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_view_fifo.wr_gray", "u_view_fifo.wr_binary[4]", "u_view_fifo.rd_gray", "u_view_fifo.rd_binary[4]",
        "u_clk_ctrl.view_gate_en",
        "u_clk_ctrl.clock_on_core", "u_cfg.active_enable", "u_cfg.bist_state", "u_cfg.level", "u_cfg.sticky",
        "u_mbist.bist_ack", "u_mbist.busy", "u_mbist.done", "u_mbist.fail", "u_mbist.part_failed",
        "u_mbist.ring_failed", "u_tap.bist_req"]
reason = "view FIFO Gray pointers (the top bit of each binary pointer is its Gray pointer's top bit, which synthesis merged), the view gate state, and the BIST request, acknowledge and level status between the core and the TAP, each through a two-flop zbp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_view_fifo.view_request", "u_view_fifo.view_answer", "u_view_fifo.core_request"]
reason = "view FIFO flush handshake: the view side's request and answer cross to the core, and the core's request to the view side, each through a two-flop zbp_sync on the free-running clock of the side that takes it, so that a reset of one side flushes the other synchronously"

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
