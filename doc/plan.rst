Zelkova-BP plan
===============

Zelkova-BP is the rebinned parallel-beam backprojector of a helical
baggage-CT reconstruction processor, built in IHP SG13G2 for 85 MHz. It is one
top level, ``zbp_top``, and one hardened partition, ``zbp_part``, that the top
places four times (``u_part0`` to ``u_part3``). What is seen at the ports and
in the registers is specified in ``doc/interface.rst``. This page gives the
structure, the timing, the floorplan and the budgets that follow from it.

Levels and units
----------------

=========  =========  ===================================================================  =====================================
Level      Instances  Units                                                                SRAMs
=========  =========  ===================================================================  =====================================
zbp_top    1          zbp_view_rx, zbp_view_fifo, zbp_pkt_parse, zbp_cfg, zbp_ring_ctrl,   4 x RM_IHPSG13_1P_2048x64_c2_bm_bist
                      zbp_rebin, zbp_seq, zbp_img_in, zbp_img_out, zbp_img_add, zbp_tap,
                      zbp_mbist, zbp_clk_ctrl
zbp_part   4          zbp_part_io, zbp_part_cfg, ANGLES x zbp_angle, zbp_psum_tree,        3 x RM_IHPSG13_1P_512x64_c2_bm_bist
                      zbp_part_mbist
=========  =========  ===================================================================  =====================================

``ANGLES`` is a parameter of ``zbp_part`` with the default 3, and the top
instantiates the partition without overrides. Each SRAM, clock gate,
synchronizer and clock mux sits behind a wrapper: ``zbp_sram_2048x64``,
``zbp_sram_512x64``, ``zbp_icg``, ``zbp_sync``, ``zbp_rst_sync`` and
``zbp_clk_mux``. Each SRAM has a March C- engine, ``zbp_march``, beside it.

Data flow
---------

View words cross from view_clk to core_clk in ``zbp_view_fifo`` (16 entries of
32 bits and tlast, Gray-coded pointers). ``zbp_pkt_parse`` decodes the packets,
passes view words to ``zbp_ring_ctrl``, writes registers through ``zbp_cfg``
and hands PASS commands to ``zbp_seq``. The ring controller packs two link
words into one 64-bit write and keeps the slot bookkeeping.

The ring is four ``zbp_sram_2048x64`` banks. Bank b = 2 x (slot bit 0) + (ring
word bit 0) holds address {slot[5:1], word[6:1]}, where ring word w of a view
holds channels 4w to 4w+3. A ray needs views v0 and v0+1, which differ in slot
bit 0, and channels c0 and c0+1, which lie in one ring word unless c0 mod 4 is
3. A reload cycle therefore reads both view banks of one word parity, and all
four banks when c0 mod 4 is 3, so the rebinner never waits. A bank whose word
is not needed is not enabled.

``zbp_seq`` runs the passes. In the reload it issues one (angle, sample) a
cycle to ``zbp_rebin``, which gives one rebinned sample a cycle to the row
broadcast. In the image phase it issues one pixel pair a cycle to the
coordinate broadcast. ``zbp_img_add`` adds the four partial sums to the pixel
pair that ``zbp_img_in`` delayed to meet them, and ``zbp_img_out`` sends the
result.

In the partition, ``zbp_part_io`` registers every port. Each ``zbp_angle``
keeps its angle's rebinned row in its ``zbp_sram_512x64``. Word i holds
samples i to i+3, and the row writer writes word i when sample i+3 arrives,
then the pad words 509 to 511 with zeros behind sample 511. In the image
phase the slice steps u, reads one word for the pixel pair and interpolates
both pixels. ``zbp_psum_tree`` adds the slices.

Pipelines
---------

Rebinner, from the issue of (angle, sample) by zbp_seq:

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
0      request register in zbp_seq
1      table entry selected, view and channel products
2      vpos, cpos; bank addresses registered at the SRAM pins
3      SRAM read; data captured at the SRAM pins
4      2 x 2 neighbourhood selected, out-of-range channels zeroed
5, 6   view interpolation (difference times fv, then sum)
7, 8   channel interpolation
9      row broadcast launch register
10     partition input register
11     row writer; SRAM write at the next edge
=====  ====================================================================

Coordinate to partial sum (requirement 10), from the launch of a pixel pair:

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
0      top launch register of the coordinate
1      partition input register
2      u register of each slice
3      SRAM address registered by the macro
4      SRAM data captured
5      sample select
6, 7   interpolation multiplier, two stages
8      partial-sum tree
9      partition output register
10     top partial-sum register at the adder
11     sum register, written into the output FIFO
12     img_out word
=====  ====================================================================

Requirement 10 allows 11 cycles from the launch to the partial sum at the
adder, and the design takes 10, with one cycle spare. Every partition has the
same registers on both paths. An assertion in ``zbp_top`` checks that, for
every launched pair, the psum_valid of each enabled partition reaches the
adder register exactly 10 cycles later.

Pass boundary
-------------

The reload of pass n+1 may start 4 cycles after the last pixel pair of pass n
was launched, when every u register of that pass has been computed. The copy
of the shadow set to the active set is sent to the partitions at that moment
as a configuration write to address 0xFF. The partition enables of pass n
travel with its pixel pairs to the adder, and a partition's gate stays open
until its last partial sum has arrived, so the copy never changes a pixel of
pass n.

Reload cycles for twelve angles: 4 + 12 x 512 + 10 (rebinner and broadcast) +
2 (row writer and SRAM write) + 3 (pad words) = 6,163 from the last launch of
pass n to the first launch of pass n+1. The bench's figure reload_cycles
subtracts the 12 cycles of output latency from the gap between the img_out
words and gives about 6,151, against the limit of 6,200. Image phase: 256
cycles a row with no back-pressure.

Top-level internal interfaces
-----------------------------

These are the signals between the units of ``zbp_top``. All are in the core
domain unless named otherwise, and a valid without a ready is never stalled.

=====================  ==================  =================================================================
From                   To                  Signals
=====================  ==================  =================================================================
zbp_view_fifo          zbp_pkt_parse       fifo_valid, fifo_data[31:0], fifo_last, fifo_ready, fifo_flushed
                                           (1 while the read side holds for a flush: the parser discards)
zbp_view_fifo          zbp_view_rx         wr_hold (view domain: no word is taken while the write side holds),
                                           core_hold (core_request, which closes view_tready alone)
zbp_view_fifo          zbp_clk_ctrl        core_flush_wake
zbp_clk_ctrl           zbp_view_fifo       clock_on_core
zbp_pkt_parse          zbp_cfg             cfg_wr_valid, cfg_wr_addr[11:0], cfg_wr_data[31:0], cfg_wr_ready;
                                           bad_packet (pulse)
zbp_pkt_parse          zbp_seq             pass_req_valid, pass_req_release[6:0], pass_req_ready
zbp_pkt_parse          zbp_ring_ctrl       view_start (header accepted), view_word_valid, view_word[31:0],
                                           view_word_ready, view_commit (right end), view_abort (dropped)
zbp_ring_ctrl          zbp_pkt_parse       ring_full
zbp_cfg                zbp_seq             copy_done (pulse); active enable[3:0], active rows[9:0]
zbp_seq                zbp_cfg             copy_req (pulse), pass_pending, reload_busy
zbp_cfg                partitions          cfg_valid, cfg_addr[7:0], cfg_data[31:0] (through a launch register)
zbp_cfg                zbp_rebin           table_view[32][31:0], table_chan[32][31:0], vbase[16][5:0] (active)
zbp_seq                zbp_rebin           req_valid, req_first, req_angle[3:0], req_t[8:0]
zbp_rebin              partitions          row_valid, row_first, row_angle[3:0], row_sample[15:0]
zbp_rebin              zbp_ring_ctrl       rd_en, rd_addr[4][10:0] (bank read addresses)
zbp_seq                zbp_ring_ctrl       reload_busy, release_valid, release_count[6:0]
zbp_seq                partitions          coord_valid, coord_x[7:0], coord_y[8:0]
zbp_seq                zbp_img_in          pop (one word a launched pair)
zbp_img_in             zbp_seq             word_avail
zbp_img_out            zbp_seq             credit (a reserved slot is free)
zbp_seq                zbp_img_add         launch_valid, launch_enable[3:0] (the pass's enables)
partitions             zbp_img_add         psum_valid, psum0[23:0], psum1[23:0] (four of each)
zbp_img_add            zbp_img_out         sum_valid, sum_data[63:0], sum_last
zbp_mbist              zbp_pkt_parse,      halt_req; halted (from each)
                       zbp_seq
zbp_mbist              zbp_ring_ctrl       ring_clear (pulse at the end of a run)
zbp_tap                zbp_mbist           bist_req (tck domain, held until the answer), bist_ack and the
                                           BIST status back through zbp_sync
zbp_clk_ctrl           all                 clk_core_gated, clk_part[3:0], clk_view_gated; clock_on_core,
                                           clock_on_view (always-on qualifiers)
=====================  ==================  =================================================================

Configuration bus to the partitions: cfg_addr[7:0] is {angle[3:0], reg[1:0]}
for the angle registers U0, DUX and DUY (reg 0 to 2), and 0xFF for the copy
of the shadow set to the active set. VBASE, ENABLE and ROWS stay in zbp_cfg.
The partition decodes the global angle against part_id x ANGLES.

Wrappers
--------

=================  ===============================================================================
Wrapper            Ports
=================  ===============================================================================
zbp_sram_2048x64   clk, rst_n, scan_mode, ren, wen, addr[10:0], din[63:0], dout[63:0], bist_en, bist_ren, bist_wen,
                   bist_addr[10:0], bist_din[63:0]. A_MEN = A_REN | A_WEN and A_BIST_MEN =
                   A_BIST_REN | A_BIST_WEN, every read and write held off while scan_mode is 1,
                   both masks tied high, A_DLY tied to 1, A_BIST_CLK = clk.
zbp_sram_512x64    the same with 9-bit addresses
zbp_icg            clk, en, te, gclk (sg13g2_slgcp_1: GATE = en, SCE = te)
zbp_sync           clk, rst_n, d, q (two flip-flops; parameter WIDTH)
zbp_rst_sync       clk, rst_n_in, scan_mode, rst_n_out (two flip-flops; passes rst_n_in while
                   scan_mode is 1)
zbp_clk_mux        clk0, clk1, sel, clk_out (sg13g2_mux2_1)
=================  ===============================================================================

The SRAM wrappers hold an assertion that no memory enable is high in the cycle
before or after a change of bist_en. Their rst_n serves only this assertion,
which skips the first edge after a reset, because a reset during BIST stops
the engines at once. Holding the SRAMs off in scan mode keeps their current
out of shift and capture, where toggling is already several times that of
functional operation (Managing Transient Voltage Droop during High Toggle
Structural Electrical Testing, section Grid).

Clocks and resets
-----------------

=========  ========  ===========  ===============================================
Clock      Port      Period       Domain
=========  ========  ===========  ===============================================
core_clk   core_clk  11.76 ns     everything but the two below
view_clk   view_clk  16.0 ns      view receiver, write side of the view FIFO
tck        tck       50.0 ns      TAP, and every register while scan_mode is 1
=========  ========  ===========  ===============================================

``zbp_clk_ctrl`` holds the scan muxes at the roots (core_clk or tck, view_clk
or tck, selected by scan_mode), the core root gate, one branch gate a
partition and the view root gate. The gates are ``zbp_icg`` with the test
enable on scan_en. Each gate's enable comes straight from an always-on
register with no logic between.

Resets are core_rst_n, view_rst_n and trst_n, each asserted asynchronously
and released through ``zbp_rst_sync`` on its own domain's free-running clock.
The partitions take rst_n from the top's core reset synchronizer. A reset
reaches only the registers of its own domain. The view FIFO's write side and
``zbp_view_rx`` are in the view domain and its read side is in the core
domain, so a reset of one side reaches the other as a synchronous flush
(View FIFO flush) and never as a reset. In scan mode the synchronizers pass
the pins (review R4), both sides of the FIFO leave reset together and the
flush handshake is bypassed.

========  =========================  ================================  ==========================================
Mode      SDC                        Clocks timed                      Case analysis
========  =========================  ================================  ==========================================
func      constraints/func.sdc       core_clk, view_clk, tck           scan_mode 0, scan_en 0, A_BIST_EN 0
shift     constraints/shift.sdc      tck through the root muxes        scan_mode 1 (scan_en free, so capture too)
bist      constraints/bist.sdc       core_clk, view_clk, tck           scan_mode 0, scan_en 0, A_BIST_EN 1
========  =========================  ================================  ==========================================

The shift mode holds only scan_mode, so that both shift and capture paths
between the core, view and TAP registers are timed on tck, with hold checked.

View FIFO flush
~~~~~~~~~~~~~~~

The read side leads each flush through three signals, each of which crosses
through a ``zbp_sync`` on the free-running clock of the side that takes it.

=============  ===========  ====================================================================
Signal         From         Meaning
=============  ===========  ====================================================================
view_request   write side   set by a view reset, cleared once core_request is seen
core_request   read side    set by a core reset or a seen view_request, cleared at the release
view_answer    write side   core_request is seen and no write is due
=============  ===========  ====================================================================

The read side holds from a view request or a core reset until the flush
ends. While it holds, fifo_valid is 0, fifo_flushed is 1 and no word is
loaded. Once it sees view_answer, it discards the contents by taking the
synchronized write pointer as its read pointer, and it drops core_request a
cycle later. The write side takes no word while it holds, from a view reset
or core_request until it has seen core_request fall and dropped view_answer,
and the read side goes on only after view_answer has fallen. A pointer
therefore jumps only while the side that reads it holds, except the read
pointer's reset by a core reset, which the write side meets with view_tready
already 0 and every word that it takes discarded. The write pointer's
synchronizer to the core has a third stage, so that the read side sees the
request of a view reset no later than the write pointer's step to 0, and has
settled when the read side takes it, because view_answer rises a cycle after
the last write.

The handshake runs on the free-running clocks. The read pointer's step takes
one gated edge, which after a core reset, with view_clk running, falls
within the 16 cycles that the core gate stays open, so a flush after a core
reset leaves both root gates as they were. The read side wakes the core gate
only while it sees a view request, or when the gate is closing with the step
still due. view_tready also falls at once with core_request, which a core
reset sets, at the port alone. A word that the receiver takes before the
write side holds is discarded, and the sender offers it again.

BIST request
~~~~~~~~~~~~

The TAP holds bist_req from the Update-DR that starts a run until it sees
bist_ack, and the core drops bist_ack once the request has fallen. Only
trst_n resets bist_req. The core's synchronizer of bist_req is kept out of
the core reset, and in the first cycle after a core reset the core answers a
request that is already high without starting a run, so that only an update
after the reset starts one. The MBIST busy bit reads the TAP's own request
until the answer arrives, and the core's busy after that.

Clock gating and power
----------------------

At least 90% of the flip-flops of each level sit behind a ``zbp_icg``. Every
register bank with a load enable is clocked through a gate in its own unit,
and the root and branch gates in ``zbp_clk_ctrl`` stop whole domains. The
always-on registers (activity monitor, clock-on qualifiers, synchronizers and
wake-up) stay under 2% of the flip-flops.

The partial-load budget needs the top to burn less than one partition. From
(P_top + 2 P_part) <= 0.6 (P_top + 4 P_part) it follows that P_top <= P_part.

Budgets
-------

Cycle budgets
~~~~~~~~~~~~~

A pass of twelve angles reloads 12 x 512 = 6,144 samples, one a cycle, because
each reload cycle uses all four ring read ports. With the 4-cycle gap, the
rebinner and broadcast (10 cycles), the row write (2) and the pad words (3),
the gap between the last pair of one pass and the first of the next is 6,163
cycles, 37 under the specification's 6,200. The image phase issues one pixel
pair a cycle, so a 512-pixel row takes 256 cycles when img_in has a word and
img_out takes one every cycle.

SRAM read budget
~~~~~~~~~~~~~~~~

At the slow corner (1.08 V, 125 C) the 2048x64 macro gives its data 9.0 ns
after the clock (Liberty, fastest load), and the 512x64 6.4 ns. Against the
11.76 ns period less 0.35 ns of uncertainty, 5% late derate on the macro
(0.45 ns) and the capture register's setup (about 0.1 ns), the ring read
leaves about 1.8 ns for the wire from the macro pins to the capture registers,
so these registers are placed at the pins and nothing else sits in that cycle.
The placer alone drew them toward the rebinner's sample logic, up to 800 um
from their SRAM (run t6), so ``flow/zbp_top/capture_place.tcl`` sets each
one in front of its own A_DOUT pin, in the ring channel beyond the macro
halo, and holds it there through global placement; detailed placement then
legalizes it (from run t8). The ring March engines register the same outputs
in their read stage (``u_ring_march<b>/compare_word``, zbp_march with
READ_STAGE set), and the placer drew those toward their engines: in run t10
the read from u_ring3 A_DOUT[33] into u_ring_march3/compare_word[33] spent
0.93 ns in four wire buffers and set the top's worst setup slack at
+0.400 ns. The same script now sets each compare register in the rows behind
the capture registers, in the same column (from commit c6645e3, run t11), so
that each A_DOUT pin drives two registers a few microns away.
The partition's read leaves about 4.4 ns, used for the capture only as well.
The macros want 0.85 ns of hold on their address and 1.05 ns on their data at
the slow corner, which the flow's hold repair meets with delay cells.

Area and outline
~~~~~~~~~~~~~~~~

The first synthesis in the flow (runs/zbp_part_p1.rst, runs/zbp_top_p8.rst)
counted these cells, ABC's buffers included:

=========================  ==============  ===========================================
Level                      Cells           Note
=========================  ==============  ===========================================
zbp_part, ANGLES = 3       15,127          3 x zbp_angle 4,331, BIST 1,022, the rest
                                           port registers, configuration and the tree
zbp_part, ANGLES = 4       20,112          counted only (``make count-part ANGLES=4``)
zbp_top, its own           24,932          zbp_rebin 10,195, geometry table and
                                           configuration about 2,600
Whole design               85,440          4 x 15,127 + 24,932, and 16 SRAMs
=========================  ==============  ===========================================

ANGLES stays at 3, because 15,127 cells is nearest the planned 15,000 a
partition, where 4 angles give 20,112, beyond the accepted 19,000. The top is
larger than its planned 16,000 because of the rebinner's four interpolation
multipliers and the 32-entry table read (a 64-bit 32:1 selection). Nothing
was added or cut to reach a count.

=========  ==========================================================  =======================
Level      Derivation                                                  Outline
=========  ==========================================================  =======================
zbp_part   Synthesized cells 214,596 um2, less 8,410 um2 of ABC        841.92 x 1,683.84 um
           buffers, plus 13,485 um2 of tie cells and 30,772 um2 for     die, 821.76 x 1,661.16
           the scan flops, plus 3 x 150,103 um2 of SRAMs, at 52%        um core (1:2)
           utilization need a 1.364 mm2 core. With 10.08 um and
           11.34 um margins (whole sites and rows), solving
           (W - 2 mx)(2 W - 2 my) = area / 0.52 gives the die. The
           three R90 strips (191.34 um each) leave a 62.4 um logic
           column beside each pin edge.
zbp_top    The width adds the ring's two SRAM columns (2 x 784.48 um   5,236.80 x 2,618.40 um
           with a 20 um gap), 40 um to u_part0, and four 841.92 um     die (2:1)
           partitions with three 40 um channels, 5,116.64 um in all,
           which whole sites round to a 5,116.80 um core. A 60 um
           margin on each side holds the core ring and pin wiring,
           and 2:1 gives the height. The plan first drew the ring in
           the partitions' row. As built it stands at the south-west
           corner, wholly west of u_part0, so the same widths add up
           across the die, and its 1,553.40 um fit the core's
           2,494.80 um height.
=========  ==========================================================  =======================

Run t9's final database places the blocks as below. The channels between
the partitions are cut to 39.84 um, whole Metal4 pitches, so that every
partition's pins lie on the top's tracks, and u_part0 takes the rest,
40.64 um from the ring. The lower ring SRAMs are mirrored (MX), so every
SRAM's pin edge faces the ring channel.

==================  ==================================  ===================  ==============================
Area                Lower left (um)                     Size (um)            Holds
==================  ==================================  ===================  ==============================
u_part0 to u_part3  x 1,689.60 + 881.76 n (n = 0 to 3)  841.92 x 1,683.84    the partitions (R0), pins on
                    and y 871.44                                             their south edges
u_ring0, u_ring1    (60.00, 987.18), (864.48, 987.18)   784.48 x 626.70      ring SRAMs (R0)
u_ring2, u_ring3    (60.00, 60.48), (864.48, 60.48)     784.48 x 626.70      ring SRAMs (MX)
Ring channel        (60.00, 687.18)                     1,588.96 x 300.00    the view and ring logic
South band          (1,648.96, 60.48)                   3,527.84 x 810.96    the rest of the top's logic
North of the ring   (60.00, 1,613.88)                   1,629.60 x 941.40    the power grid only
==================  ==================================  ===================  ==============================

The arrangement follows the data flow. The view stream enters on the west
edge, level with the ring channel, and the channel holds the view receiver
and FIFO, the ring controller, the four ring March engines and the
rebinner's 256 capture registers, each in front of its SRAM's A_DOUT pin.
The rest of the rebinner stands at the west end of the south band, beside
the ring, from where the row and coordinate broadcasts go north into the
partitions' pins. The configuration, the sequencer and the TAP sit next to
it, ``zbp_img_add`` runs along the partitions' south edges, where the partial
sums return, and ``zbp_img_in`` and ``zbp_img_out`` take the east end,
beside the image streams and core_clk on the east edge. The test pins lie
in the middle of the south edge.

The area north of the ring is left over, because the row's width and the
2:1 outline set the core's height, which the partitions and the band below
them fill and the ring does not. Its rows are removed (``flow/zbp_top/rows.tcl``), because a cell there
would reach the ring channel only across the upper SRAMs, 627 um away, and
no unit needs to sit there. In run t9 it carries the power grid and no
signal wire beyond the macros' halos.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the first full pass on, in which both levels were
rebuilt to GDS and run through sign-off in every mode (runs r6 and t1 in
``runs/``).
The last changes before freeze only arm the assertions in ``rtl/zbp_top.sv``
and the SRAM wrappers once a reset has been seen, so that gate-level runs
from random starts are not judged before reset; the netlists did not change.
The reports of that pass call for no RTL change. The top's setup miss on the
March compare and its hold misses at the ring SRAMs' inputs both come from
the south ring SRAMs' clock pins arriving about 0.8 ns late, which the clock
tree has to mend (``runs/zbp_top_t1.rst``).

From freeze on, coverage runs in CI, and any RTL change needs a reason from a
report, a review or a failing test.
After top run t4, the ring March engines register the SRAM word and compare it
one cycle later (``READ_STAGE`` of ``zbp_march``), because the ring SRAMs'
read takes 9.52 ns of the 11.76 ns period at the slow corner and missed setup
into the compare by 0.040 ns even with the compares clocked 0.9 ns late, which
the skew limit of 0.7 ns does not allow.
For release 1.2, ``zbp_img_in`` delays each image word to the adder in a ring
of ten entries, each written once and read once, in place of a ten-stage
shifting line, because the power breakdown of run t9 gave the line's stage
registers and their gated trees 6.5 mW at full and at partial load, with
every stage loading a 64-bit word in every cycle of the image phase
(design review P2). The word still meets the partial sums exactly 10 cycles
after its launch, and every bench run passes.

The outlines are fixed as the requirements give them and enter the limits
with these die areas:

=========  ===================================  ======================  ==================
Level      Rule                                 Die (um)                Die area (um2)
=========  ===================================  ======================  ==================
zbp_part   1:2 (width to height), 52%           841.92 x 1,683.84       1,417,658.57
           utilization of cells and SRAMs at
           the floorplan
zbp_top    2:1, channels between the blocks     5,236.80 x 2,618.40     13,712,037.12
           of at most 40 um (39.84 um drawn)
=========  ===================================  ======================  ==================

Each area is the product of the die's width and height, derived in the
table above. Sign-off reads the partition's core as the extent of its rows,
821.76 x 1,659.42 um (1,363,645 um2).

Spare cells
~~~~~~~~~~~

A logic fix found after the masks are made can only use cells that are
already placed, so both levels carry clusters of spare cells for a
metal-only change. Inside ``zbp_part`` the same fix reaches all four placed
copies. The mix in each cluster follows the small fixes that this design can
need: an enable term (one NAND2, NOR2, AOI21 or OAI21 with an inverter), a
multiplexer on a bus bit (MUX2), a comparison of a few bits (XOR2 or XNOR2
into a NOR2 and NAND2 tree), a 4-bit counter (four flip-flops from two
clusters, XOR2 and NAND2 for the carries) and a register with scan and
reset, which is the design's own ``sg13g2_sdfrbpq_1``. Buffers and a strong
inverter drive a net that the change reroutes over a longer path.

=====================  =====  ==================================================
Cell                   Count  Use
=====================  =====  ==================================================
sg13g2_inv_1           2      inversions, enable polarity
sg13g2_inv_4           1      a reconnected net with several loads
sg13g2_buf_2           2      repeaters on a rerouted net
sg13g2_buf_8           1      a long rerouted net
sg13g2_nand2_1         3      enable terms, carries
sg13g2_nor2_1          3      enable terms, compare tree
sg13g2_nand3_1         1      a three-input term
sg13g2_a21oi_1         2      and-or terms
sg13g2_o21ai_1         2      or-and terms
sg13g2_xor2_1          2      counter bits, compares
sg13g2_xnor2_1         1      compares
sg13g2_mux2_1          2      a bus bit, a hold path
sg13g2_sdfrbpq_1       2      registers with scan and reset
sg13g2_slgcp_1         0.25   a clock gate in every fourth cluster
sg13g2_tielo           7 - 8  ties, at most 8 inputs each (the kit's fanout limit)
=====================  =====  ==================================================

A cluster takes 359 um2 without its ties and 410 um2 with them, in rows
about 30 um wide. Every input of a spare is tied low by a tie cell of its own
cluster, and every output stays open, so a change rewires only metal. The
flip-flops' clock and reset pins are tied as well, so they sit on no clock
tree and no scan chain. The cells are named ``spare_NNN_CELL_K`` by cluster
(tie nets ``spare_NNN_tie_K``), which lets scripts find them by name.

``flow/common/spares.tcl`` places the clusters right after global placement
and scan stitching, before repair, the clock tree and routing. It seeds one
cluster in each square of 177 um, at the cell nearest the square's centre,
and adds clusters at the farthest cell until every placed cell lies within
125 um of a cluster's centre. Each cluster goes into the emptiest window of
30 x 20 um within reach of its seed that no macro, halo or blockage closes.
The 25 um between that radius and the 150 um target covers legalization. In
``zbp_part`` the clusters stand in the three logic columns beside the SRAM
strips and in the area below them, and in ``zbp_top`` in the ring channel, in
the south band and along the partitions' south edges, which are the only
areas with rows. The combinational spares and ties are dont_touch, so that
repair leaves them alone. The flip-flops are not, because the tree builder
stops on a dont_touch flip-flop.

In the partition the clusters keep out of a band from 60 um south to 120 um
north of the SRAM strips' south edge (``ZBP_SPARE_MOUTH``). The BIST
controller and the SRAM wrappers' input logic crowd the logic columns'
mouths there, and clusters among them pushed that logic apart until its
nets across the strips left Metal5 shorts (``runs/zbp_part_r13.rst``).

==========  ========  =====  ======  =====  ======  ==============================
Level       Clusters  Mix    Gates   Ties   Spares  Share of the level's cells
==========  ========  =====  ======  =====  ======  ==============================
zbp_part    45        1,080  12      327    1,419   1,092 of 20,963, 5.21% (r16)
zbp_top     161       3,864  41      1,168  5,073   3,905 of 41,889, 9.32% (t19)
==========  ========  =====  ======  =====  ======  ==============================

Mix counts the 24 cells of each cluster, gates the clock gates and ties the
tie cells, which the share leaves out. With the partition placed four times
the design holds 8,273 spares. On the routed databases of release 1.4
(runs r16 and t19, ``make check-spares``) the farthest functional cell lies
134.8 um from a cluster in the partition and 133.7 um in the top, against
150 um.


Metal-only revision
~~~~~~~~~~~~~~~~~~~

Release 1.5 changes the top's function on release 1.4's base layers: table
writes are held instead of dropped, and the IDCODE's version becomes 2
(Zelkova-BP interface, Revisions). The frozen tree, ``rtl/``, the model,
the flow scripts and the constraints stay as released, so ``make`` rebuilds
release 1.4, and ``make base-figures`` compares the rebuilt top's cells,
wires and DEF digest with ``runs/zbp_top_base_figures.txt``. The change to
the RTL, the model and the bench is ``eco/release_1_5.patch``, which ``make
eco-tree`` applies to a copy of the tree in ``build/eco``.

The change needs one spare and four pin moves, written by hand on release
1.4's netlist in ``eco/connections.txt``. In ``zbp_cfg`` a table address
never meets the other hold terms, so release 1.4's ready is 1 there, and
the revised ready is a multiplexer: the old ready for every other address
and "no pass pending and no reload running" for a table address. A spare
``sg13g2_mux2_1`` (``spare_050_mux2_1_1``, 21 um from the gates it reads)
takes the old ready, ``u_cfg/_195_`` and ``u_cfg/_193_``, and drives the one
load of ``cfg_wr_ready``, the parser's take gate, 300 um to the west. The
write enables and STATUS bit 1 inside ``zbp_cfg`` read the unchanged
internal terms, which equal the revised ones. IDCODE bit 28 must now capture
0 and bit 29 capture 1. Bit 28's capture gate (an a21o that loads a 1) and
bit 29's (a nor2b that loads a 0) trade their shift inputs, and the two
flip-flops trade gates. No register is needed.

``make eco-final`` applies the list to a copy of the routed top, proves the
patched netlist equal to the revised RTL with sign-off's equiv and rtl, and
only then reconnects the list inside an incremental global route whose
guides stay on Metal2 to Metal5, routes in detail and writes the flow
variant ``eco``. The stage stops on any antenna that jumpers cannot mend
(diodes are new cells) and on any change of the cell count.
``signoff/zbp_top_eco.toml`` signs it off with the top's locked limits and a
frozen table that keeps the ports, pins, outline, base layers, clock tree
and the supply grid's layers (TopMetal1, TopMetal2 and their vias).

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion of at most 5.1 ns and skew of at most 0.7 ns count flat from
core_clk to every register and SRAM clock pin of all five blocks. Both
levels build their share of it, and the shares hold at the slow, typical
and fast corners.

===========================================  ==================  ==================
Share                                        Insertion, slow     Skew, each corner
===========================================  ==================  ==================
Root mux, root gate and the top's tree       3.3 ns              0.30 ns
Inside a partition                           1.4 ns              0.30 ns
Margin                                       0.4 ns              0.10 ns
===========================================  ==================  ==================

The top's skew share is the spread between its own groups of sinks and the
partitions' clock pins plus their mean internal insertion. The partition's
share is the spread of its own sinks, which sign-off reports as its
clock_skew_ns. The margin covers the difference between the partition's
timing view and the partition as routed inside the top, and the
difference between the global routes, on which both levels are balanced
last, and extraction.

The tree builder places the core root mux and gate near the centre of the
core clock's sinks (about 2.7 mm from the east edge), from where the trunks
to the ring at the west end and to the image FIFOs at the east end are
equally long. A trial that held the root beside the core_clk port gave the
partition pins 2 ns more insertion, so the root is left where the builder
puts it. Each root gate, with its strong buffer, then goes back beside its
mux, since the builder can move a gate 1.25 mm toward its sinks and leave
the mux alone to drive that wire. A clone that the builder makes of a root
mux or gate is merged back into it, because the balance reads each root by
its own name. The partitions' branch gates stand beside their clock pins.

After the tree builder, ``flow/zbp_top/after_cts.tcl`` removes its
single-load buffers, moves every tree buffer to the centre of its loads,
buffers clock wires longer than 700 um and puts a buf_16 after each root
mux and each clock gate with distant loads. Each buffer's own delay exceeds
that of its wire, so fewer and longer spans give a shorter tree.

The balance (``flow/common/balance.tcl``) then reads each sink's arrival for
its own clock at the slow corner, with the SRAM clock pins among the sinks.
In the top, each partition joins at its clock pin's arrival plus the
insertion that its slow timing view gives, and the TAP's registers join at
their arrival in scan test, where tck reaches the core registers through
the core mux. Sinks whose arrivals lie within 0.15 ns (0.10 ns in the
partition) form a group at the highest tree buffer that feeds them alone,
and each early group gets a chain of buf_2 ahead of that buffer, up to the
latest sink. The chains are legalized before each round reads them again.
Both levels balance twice: after the tree on placement parasitics, and
after global routing on the routes' parasitics
(``flow/common/grt_balance.tcl``), before the timing repair.

In scan test, tck drives both the core and the view tree through their root
muxes, and the view registers must then be clocked with the core registers.
A view sink's arrival a_v, counted from view_clk, is balanced as

    a_v - V0 + V1 - C1 + C0

against the core clock's target, where C0 and V0 are the arrivals of
core_clk and view_clk at their muxes' functional inputs, and C1 and V1 those
of tck at their test inputs. Under tck the view sink then arrives at
V1 + (a_v - V0), exactly when a core sink at the target arrives, at
C1 + (target - C0). The TAP's registers, which tck reaches directly, count
as a_t + C0 - C1 in the same way. Balanced to the core target, view_clk's
own insertion grows by C1 - V1 + V0 - C0 over core_clk's.

The image port registers are balanced once more as one group, split at
0.05 ns, because sign-off holds them within its port skew limit of 0.5 ns.
One chain buffer adds 0.10 to 0.12 ns at the slow corner, so a group ends
up to one buffer short of the target, and the port pass can move the other
registers of a shared leaf by as much.

The balance adds delay only, except for the ring SRAMs' lead below. Its target is the latest sink, which it
reports against the plan's 4.7 ns at the slow corner, and a group later
than that is not pulled back in. A chain above a unit's clock gate runs
whenever the root gate is open. The partitions' chains sit below their
branch gates, so that a disabled partition's chain stops with it.

The ring SRAMs are the one planned exception to balancing every sink to
the latest: their read takes 9.5 ns of the period, so the top's ECO clocks
them 0.3 ns ahead of the latest core register, inside the 0.7 ns window
(``flow/zbp_top/eco.tcl``). It takes chain buffers back where a ring SRAM
is later than that, and its balance counts the ring SRAMs' arrivals 0.3 ns
later, so that it does not pad them up again. Their inputs, which have
several nanoseconds of setup slack, lose the lead and gain it in hold.

In scan test tck clocks the TAP, the view side and the core alike, so the
crossings that ``zbp_sync`` resolves in operation become register to
register paths with no logic, clocked from trees up to the window apart.
The top's ECO puts one delay cell (sg13g2_dlygate4sd3_1) ahead of every
synchronizer's first stage, which holds those paths for any skew inside the
window; in operation the crossing keeps its one-period bound.

The flat check (``make check-clock-tree``) takes each sink's latency as the
mean of its early and late arrival, which removes the constraints'
symmetric 5% derates, at the slow, typical and fast corners. The derates
count in sign-off's setup and hold, not in the skew.

Results
^^^^^^^

Partition run r11 balances its sinks with a clock latency of 1.60 ns at the
slow corner, and sign-off gives it a clock_skew_ns of 0.237 ns (0.187 ns in
runs r9 and r10). Its mean latency is over the 1.4 ns share, because the
balance adds delay only.

Measured flat on the extracted run t19 (release 1.4) by ``make
check-clock-tree``, core_clk reaches its 15,366 register and SRAM clock pins
in 4.360 to 4.726 ns at the slow corner (0.365 ns of skew), 2.764 to
3.010 ns at typical (0.246 ns) and 1.871 to 2.050 ns at fast (0.179 ns),
against 5.1 and 0.7 ns; in scan test tck reaches all 16,054 sinks in 4.345
to 4.821 ns at the slow corner. The split between the levels is not met at
the slow corner: partition run r16 gives a mean clock arrival of 1.474 ns
against the 1.4 ns share (sign-off's clock_arrival figure) with a
clock_skew_ns of 0.200 ns, and the top's own sinks spread over 0.363 ns
(4.363 to 4.726 ns) against the 0.30 ns share. The top's tree takes about
3.09 to 3.11 ns to the partitions' clock pins (each partition's flat mean
less 1.474 ns), inside its 3.3 ns, so the flat totals hold;
``signoff/pending`` lists the split as open (clock_shares).

Measured flat on the extracted run t12 (release 1.3) by ``make
check-clock-tree``, core_clk reaches its 15,366 register and SRAM clock pins
in 4.221 to 4.638 ns at the slow corner (0.417 ns of skew), 2.695 to
2.975 ns at typical (0.280 ns) and 1.829 to 2.030 ns at fast (0.201 ns),
against 5.1 and 0.7 ns. The earliest sink is the image delay ring of
u_img_in and the latest lies inside u_part1; in scan test tck reaches all
16,054 sinks in 4.245 to 4.731 ns at the slow corner. Run t10 read 4.252 to
4.835 ns (0.583 ns), its latest sink the BIST clock pin of ring SRAM
u_ring3, whose data clock its ECO pulled back. In run t10's scan test, tck reaches all 16,054 sinks in 4.563 to 5.146 ns at the slow
corner. With each root gate beside its mux, the latest sink on placement
parasitics came at 4.27 ns against run t9's 4.52 ns, and the balance took
575 chain buffers at
the tree stage, 70 on the global routes and 45 in the ECO for core_clk, and
1,812, 11 and 2 hold buffers at those stages. Run t9 had reached 4.481 to
4.904 ns with 0.422 ns of skew.

IR drop
~~~~~~~

Sign-off judges the static drop at the workload's power, which averages the
whole bench run, the reload included. Each partition draws 25.16 mW there
against 31.46 mW at full load (``make power``), so sign-off's currents must
be scaled by 1.25 x 1.2502 = 1.5628 to reach 1.25 times full load
(``doc/checks.rst``, Supply current density). The limit of 2% at 1.25 times
full load is therefore 2% / 1.5628 = 1.28% at sign-off's power. The drops of
the levels add, so it is shared as 0.4% inside a partition and 0.88% in the
top, fed from the twelve supply taps, and these are the sign-off limits
from release 1.5 on. Until release 1.4 the shares were 0.5% and 1.1%, taken
on the assumption that sign-off's workload draws full-load power, which
would have let the levels reach 2.5% at 1.25 times full load. Release 1.3's
drops (0.077% and 0.601%) and release 1.4's (0.072% and 0.601%, runs r16
and t19) are within the new shares, and add to 1.05% at 1.25 times full
load.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

At full load the design draws 143.6 mW, or 119.7 mA at 1.2 V, which is a
charge of 1.41 nC in each 11.76 ns cycle. A partition draws about 31.4 mW
(0.31 nC a cycle) and the top's own cells 19.0 mW (0.19 nC). Decap cells
fill part of the free rows of both levels before detailed routing
(``flow/common/decap.tcl``), where the static drop is highest, and leave
the rest for the ECO's buffers and a later change. Every decap cell that
covers or touches a logic cell's site is then removed, and again after the
top's ECO has placed its cells (``flow/common/decap_gap.tcl``). In the top,
``insert_decap`` placed 719 decap cells over logic cells, and the decap's
Metal1 supply shapes, which reach 0.175 um from its sides, left violations
beside abutting pins (``runs/zbp_top_t14.rst``). The level's target is
therefore an upper bound, and the table gives what stands after the gap.
The capacitance is the kit's device models at 1.2 V and 25 C
(``scripts/decap_capacitance.py``): 35.5 fF for ``sg13g2_decap_8``
(12.70 um2) and 17.9 fF for ``sg13g2_decap_4`` (7.26 um2), or 2.8 and
2.5 fF/um2. The kit's Liberty states none. The leakage is 0.79 and 0.40 nW
a cell at typical.

==========  ========  ==============================  ===========  =========  =========
Level       Target    Cells (decap_8 + decap_4)       Area (um2)   Decap      Charge at
                                                                              1.2 V
==========  ========  ==============================  ===========  =========  =========
zbp_part    500 pF    9,272 (8,310 + 962), run r16    112,525      312 pF     0.37 nC
zbp_top     1,500 pF  33,558 (30,611 + 2,947), t19    410,172      1,139 pF   1.37 nC
==========  ========  ==============================  ===========  =========  =========

A partition draws 0.31 nC a cycle at full load and holds 0.37 nC in its
decap, and the top's own cells draw 0.19 nC against 1.37 nC. With the four
partitions the design holds 2.39 nF of decap, 2.86 nC at the supply, twice
the charge of one full-load cycle, beside the cells' own capacitance. The
figures are those of release 1.4 (runs r16 and t19), counted on the final
databases; the top's area is the count times the cells' areas. The
decap takes part of each level's free sites, so the figures of cell area
and utilization in the run records leave it out, as sign-off's placement
figures do (LEF class CORE SPACER).

Antenna diodes
~~~~~~~~~~~~~~

The technology LEF limits each gate's cumulative ratio of metal area to
gate area to 200 (ANTENNACUMAREARATIO), and a diode or a driver's diffusion
protects a gate only from the metal layer that joins it. OpenROAD's
``check_antennas`` and ``repair_antennas`` see three kinds of net only in
part:

- a partition input: at the top the partition is its abstract, which holds
  no antenna values, while the GDS joins the top's wire through the pin to
  the gates inside;
- a net that a partition output drives at the top, whose driver inside the
  partition joins the top's wire only at the pin, on Metal4;
- an SRAM input, whose own wire the kit's LEF gives as
  ``ANTENNAPARTIALMETALAREA`` (12.26 um2 on Metal2 for A_ADDR[9] of both
  SRAMs, 61 of the limit over its 0.20 um2 gate, and at most 72, on
  A_ADDR[3]), which the check does not add.

``flow/common/macro_diodes.tcl`` places a diode (``sg13g2_antennanp``) on
each such net where the router cannot leave it unjoined: in the partition,
beside every gate that an input port drives, so that the gate is protected
from Metal1 up whatever the top's route; at the top, beside every
partition input and beside every gate that a partition output drives; at
both levels, beside every SRAM input whose net spans more than 50 um, outside
the SRAM and its halo. A 0.2 um wire of about 130 um adds the rest of the
limit to an SRAM input, so a net within 50 um stays far below it. The step
runs in the global routing stage after the repairs that split nets with
buffers and before ``repair_antennas`` (``flow/common/after_grt.tcl``), and
again in the top's ECO after its timing repair and hold mend
(``flow/common/eco.tcl``); a net that already has a diode within 8 um of the
spot gets no other. That reach is too short: detailed placement moved most
of the routing stage's diodes farther from their spots, and the ECO placed a
second diode on most spots, 978 in run t25 and 1,002 in run t6, which took
cell area and made the ECO's legalization move over 1,200 cells. The top's routing stage also places its diodes beside
the partition pins before global routing (``flow/zbp_top/before_grt.tcl``).
Tie-driven nets, whose tie cell's diffusion is joined beside the pin, and
clock nets get none.

``make check-antenna-strict`` measures the result on the top's GDS, with the
partitions and SRAMs inside it (``doc/checks.rst``, Strict antenna check).

Power ratios
~~~~~~~~~~~~

Idle: with the root gate closed only the always-on registers (under 2% of
the flip-flops) and the root nets toggle, which is about 2% of full-load
standard-cell power against the 15% limit. Partial load: two partitions run
and two are gated, and the ring reads take 4.5% of a pass. With P_top no
larger than P_part, standard-cell plus SRAM power is about 56% of full load
against the 60% limit. The measured figures replace these estimates once the
routed netlist has been simulated.

Power
-----

The figures below are estimates from ``make power`` on the routed netlists
of partition run r12 and top run t12 (release 1.3, one ``make signoff`` from a
clean checkout), with the wires extracted from the routing, at the typical
corner, and with SRAM power from the SRAMs' typical-only Liberty. The
activity comes from the bench's ``workload`` (full load), ``idle`` and
``partial`` runs without cell delays, and the power session defines no clock,
so that every clock net takes the simulation's activity (``doc/checks.rst``,
Power). The figures are in mW.

==========================  ============  ========  ============
Line                        Full          Idle      Partial
==========================  ============  ========  ============
zbp_top clock tree          8.143         1.258     7.740
zbp_top registers           7.594         0.224     7.282
zbp_top logic               3.197         0.015     3.163
zbp_top SRAMs               0.019         0.011     0.009
zbp_part x 4 clock tree     25.015        0.004     12.554
zbp_part x 4 registers      20.187        0.017     10.519
zbp_part x 4 logic          9.168         0.024     5.260
zbp_part x 4 SRAMs          70.311        0.016     34.999
All                         143.633       1.569     81.525
==========================  ============  ========  ============

Idle standard-cell power is 2.1% of full load against 15%, and partial-load
power 56.8% against 60%. The plan's condition (P_top no larger than P_part)
holds: the top draws 19.0 mW and each active partition about 31 mW, and a
gated partition 0.06 mW. Release 1.1 read 9.3% and 59.9% (runs r10 and t9),
because its power session defined a clock on each partition's clock port and
so counted a gated partition's tree at the clock rate; by the corrected
method run t9 gives 2.0% and 58.0%. The image delay ring of release 1.2 took
4.0 mW out of the top at full and partial load (``runs/zbp_top_t10.rst``);
run t10 read 143.95 mW at full load, 2.3% idle and 56.8% partial.

At sign-off's workload power, its static drop is 0.072% in the partition
(run r16) and 0.565% on VSS and 0.601% on VDD in the top (run t19), against
the locked shares of 0.5% and 1.1% (IR drop, above, for the scale to 1.25
times full load); release 1.3 read 0.077%, 0.566% and 0.601% (runs r12 and
t12). The top's analysis counts each partition with the
25.12 mW of its own sign-off run (r16), and its worst point lies over u_part3.
In release 1.1 the partitions' macro grid dropped the VSS straps in the
channels and the VSS ring beside u_part3, and VSS read 1.014%. The maps
are ``runs/zbp_part_ir_r16.png`` and ``runs/zbp_top_ir_t19.png`` (release
1.3: ``runs/zbp_part_ir_r11.png`` and ``runs/zbp_top_ir_t12.png``), drawn by
``make ir-maps`` (``scripts/ir_map.py``).

The 16-angle derivative
-----------------------

The derivative is a second product from the same RTL with four angles in
each partition (``ANGLES`` = 4), so a pass backprojects 16 angles. Its
levels are ``zbp_top_a4`` and ``zbp_part_a4``. Every requirement holds for
it unchanged. The 12-angle product keeps its levels, ``zbp_top`` and
``zbp_part``, and its released state is release 1.5.

=============================  ===================================  ===================================
Item                           12-angle product                     16-angle derivative
=============================  ===================================  ===================================
Angles a partition             3                                    4
Angles a pass                  12                                   16
Angles of partition p          3p to 3p+2                           4p to 4p+3
pass_angles                    3 x enabled partitions               4 x enabled partitions
Reload cycles (bench)          6,154                                8,202
Reload bound                   6,200                                8,266 (6,200 per 12 angles)
Ring bound (P + F at most 64)  fan of at most 52 views              fan of at most 48 views
SRAMs                          4 ring, 12 partition                 4 ring, 16 partition
Cells at first synthesis       85,440 (4 x 15,127 + 24,932)         108,624 (4 x 20,155 + 28,004)
IDCODE                         0x2B9C0A6B (part 0xB9C0, version 2)  0x1B9C1A6B (part 0xB9C1, version 1)
Partition outline              841.92 x 1,683.84 um                 968.16 x 1,936.32 um
Top outline                    5,236.80 x 2,618.40 um               5,741.76 x 2,870.88 um
=============================  ===================================  ===================================

Sources
~~~~~~~

Both products are built from ``rtl/``. The partition's ports and body are
``rtl/zbp_part_body.svh``, included by ``rtl/zbp_part.sv`` (``ANGLES`` 3)
and ``rtl/zbp_part_a4.sv`` (``ANGLES`` 4), so each hardened block has its own
module name and default and its top instantiates it with no parameter
override. The top's body, ``rtl/zbp_top_body.svh``, is included the same way
by ``rtl/zbp_top.sv`` and ``rtl/zbp_top_a4.sv``, each of which names its
partition module, so that ``u_part0`` to ``u_part3`` and every other
instance keep their names in both products. What follows from ``ANGLES`` in
the top is the angle registers and their decode (16 angles in the
derivative), the rebinner's VBASE select, the sequencer's reload order and
angle numbering (part x ``ANGLES`` + slice, last slice ``ANGLES`` - 1),
pass_angles and the IDCODE. The latency assertion is in the shared body
and holds in both tops.

``PRODUCT=a4`` selects the derivative in every make target, and each level's
build folder, flow settings (``flow/NAME``), constraints and sign-off
configuration carry the level's name. The bench takes the product from the
define ``ZBP_A4`` and its cases from ``tests/cases/a4``.

Reload
~~~~~~

A 16-angle pass reloads 16 x 512 = 8,192 samples, one a cycle, and the fill
is the same as for 12 angles: the bench's reload_cycles is 8,202, ten cycles
beyond the samples, which is 6,152 per 12 angles against the bound of 6,200.
The bench fails its workload if the reload reaches 56 cycles beyond the
samples. A pass takes 131,072 image
cycles, so a 16-angle pass takes about 8,700 cycles an angle against 11,436
for 12 angles, 1.31 times the throughput, wherever the scan geometry fits
the ring (Zelkova-BP interface, The ring). The derivative's workload uses a
fan of 48 degrees at one degree a view, so its 16-angle passes sit at the
bound itself (P + F = 64), and the case generator fails a case in which an
angle would read a slot outside its own fan.

Sizes
~~~~~

The first synthesis in the flow counted 20,155 cells for ``zbp_part_a4``
(19,034 without ABC's 1,121 buffers), 21,476 after scan flops and ties at
the floorplan, and 28,004 for the top's own logic (26,149 without 1,855
ABC buffers), runs ``zbp_part_a4`` p1 and ``zbp_top_a4`` t1. The partition
is 6.1% above the requirements' 19,000 for four angles and is the
derivative's planned size, since the cell figures are estimates and four
angles are within the accepted range. Nothing was added or cut to move
the count. The locked ceiling of 38,000 cells holds.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The die follows the 12-angle partition's rule, 1:2 at 52% of cells and
SRAMs at the floorplan (``flow/common/die.tcl``), which gives 968.16 x
1,936.32 um (core 948.00 x 1,913.64 um). Four R90 strips side by side would
leave about 24 um of logic column a slice, so the four SRAMs stand as a
2 x 2 block: slices 0 and 1 stacked on the west side (R90) and slices 2
and 3 on the east side (MXR90), every pin edge facing a central column of
544.98 um that holds the slices' capture, select, interpolation and BIST
logic and the tree, above a south band of 313.32 um for the port registers
and configuration beside the south-edge pins
(``flow/zbp_part_a4/macros.tcl``). No signal crosses a strip, so Metal5
carries 1.1% of its tracks in the placed route. The TopMetal1 straps come
every 75.5 um, so that one crosses the supply bars of every strip
(``flow/common/pdn.tcl``).

Top floorplan
~~~~~~~~~~~~~

The top keeps the 12-angle arrangement. The north row sets the width: the
ring's two SRAM columns (2 x 784.48 um with a 20 um gap), 40 um to
``u_part0`` and four partitions of 968.16 um with three channels, 5,621.76 um
in whole sites. Two 60 um margins give a die width of 5,741.76 um, and 2:1
gives 2,870.88 um. The partitions start at x 1,689.60 um on whole Metal4
pitches, so the channels are 39.84 um, and the south band is 813.60 um tall.
The twelve taps keep their fractions of the width on the TopMetal2 ring,
VDD at 1/12, 5/12 and 9/12 (478.48, 2,392.40 and 4,306.32 um) and VSS at
3/12, 7/12 and 11/12 (1,435.44, 3,349.36 and 5,263.28 um), on the north and
south edges. The TopMetal2 straps (25 um at 100 um pitch) cover 23.4% of
the die for VDD and 24.3% for VSS.

Clock budget
~~~~~~~~~~~~

The flat limits are the same, 5.1 ns of insertion and 0.7 ns of skew, and
the derivative's tree is built to its own split at every corner:

===========================================  ==================  ==================
Share                                        Insertion, slow     Skew, each corner
===========================================  ==================  ==================
Root mux and root gate                       0.4 ns
Top trunk to the partitions' clock pins      2.9 ns              0.30 ns
Inside a partition                           1.6 ns              0.30 ns
Margin                                       0.2 ns              0.10 ns
===========================================  ==================  ==================

The skew shares are read as for the 12-angle product (Clock insertion and
skew). The partition is about 14% taller than the 12-angle one, so its own
insertion grows, and the top's trunk is shortened to keep the sum within
5.1 ns.

Power and IR
~~~~~~~~~~~~

A partition draws about 4/3 of the 12-angle partition's power, so full load
is about 185 mW, partial load about 55% and idle within 4%. The IR shares
stay 0.4% in a partition and 0.88% in the top at sign-off's workload power,
since their derivation does not depend on size. The top's drop scales with
the partitions' current, to about 0.77% from 0.60%.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen from its first full pass on, in which both
levels went to GDS and through sign-off in every mode (runs
``zbp_part_a4`` r1 and ``zbp_top_a4`` t2). That pass called for no RTL
change: placed setup met with 13% of the period to spare at the top and
more in the partition, and the misses it left (the partition's clock
insertion and the top's ECO) are layout work. Run t4, the first top to go
through its ECO, called for none either: its setup misses come from the
ECO's legalization, its hold misses are at view FIFO flops' scan data inputs, and its slew
misses are long view FIFO nets from placement (``runs/zbp_top_a4_t4.rst``).
From now on coverage runs in
CI at all four levels, and any RTL change needs a reason from a report, a
review or a failing test.

The outlines follow the rules of the 12-angle product and enter the
derivative's limits as die-area goals before closure:

=============  ===================================  ======================  ==================
Level          Rule                                 Die (um)                Die area (um2)
=============  ===================================  ======================  ==================
zbp_part_a4    1:2 (width to height), 52%           968.16 x 1,936.32       1,874,667.57
               utilization of cells and SRAMs at
               the floorplan
zbp_top_a4     2:1, channels between the blocks     5,741.76 x 2,870.88     16,483,903.95
               of at most 40 um (39.84 um drawn)
=============  ===================================  ======================  ==================

The partition's die comes from ``flow/common/die.tcl``: synthesized cells
of 284,516 um2, less 11,583 um2 of ABC buffers, plus 17,745 um2 of tie
cells, 40,280 um2 for the scan flops and 600,410 um2 for the four SRAMs, at
52% need a core of 948.00 x 1,913.64 um, and the 10.08 um and 11.34 um
margins give the die. The top's width is the north row (Top
floorplan, above) with two 60 um margins, and 2:1 gives the height.
