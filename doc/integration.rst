Zelkova-BP integration
======================

You take ``zbp_top`` into the chip as one hard macro of 5,236.80 x 2,618.40 um
with its four partitions, its 16 SRAMs and its supply grid inside. It runs on
three asynchronous clocks: core_clk at 85 MHz, view_clk at 62.5 MHz and tck at
20 MHz. The view link enters on the west edge, the two image streams leave on
the east edge beside the DRAM controller, and the test pins sit in the middle
of the south edge. Supply comes in at twelve taps on the north and south
edges of its TopMetal2 core ring. What is seen at the ports and in the
registers is specified in the Zelkova-BP interface, and the structure and
budgets behind it in the Zelkova-BP plan (``doc/interface.rst`` and
``doc/plan.rst``).

Figures below come from release 1.3, top run t12 and partition run r12
(``runs/zbp_top_t12.rst``, ``runs/zbp_part_r12.rst``), one ``make signoff``
from a clean clone of commit 0e7b7ac, except where a table or sentence
names another run. Release 1.3 differs from release 1.2 (runs t10 and r11)
in the top only: the ring March engines' compare registers stand at their
ring SRAM pins, and the ECO adds hold margin on scan_en and a delay cell at
each input of the view FIFO's output register. Sections that still give run
t10's figures name it. The pin positions were read from run t4. In release
1.3 the ``signoff`` command passes both levels (SIGNOFF PASS), and the run
wrote all 28 views and passed every own check.

Outline
-------

The die is a 2:1 rectangle, and the core leaves a margin of about 60 um on
every side for the core ring and the pin wiring. The four ring SRAMs stand at
the west end in two rows of two, with a 300 um channel between the rows. The
partitions stand along the north edge, 39.84 um apart, and the top's own cells
fill the south band below them and the ring's channel.

=====================  ===============================  ==============================
Object                 x (um)                           y (um)
=====================  ===============================  ==============================
Die                    0 to 5,236.80                    0 to 2,618.40
Core                   60.00 to 5,176.80                60.48 to 2,555.28
u_ring0, u_ring1       60.00 to 844.48,                 987.18 to 1,613.88 (R0)
                       864.48 to 1,648.96
u_ring2, u_ring3       the same                         60.48 to 687.18 (MX)
Ring channel           60.00 to 1,648.96                687.18 to 987.18
u_part0 to u_part3     1,689.60, 2,571.36, 3,453.12,    871.44 to 2,555.28 (R0)
                       4,334.88, each 841.92 wide
South band             1,648.96 to 5,176.80             60.48 to 871.44
=====================  ===============================  ==============================

The positions were read from the routed database of run t4. The top routes
its signals on Metal2 to TopMetal2. Its grid uses Metal1 rails, Metal5
stripes over the ring SRAMs, and TopMetal1 and TopMetal2 stripes over the
whole core. Inside each partition, signals use Metal1 to Metal5 and the
partition's own grid TopMetal1. The abstract carries an obstruction on every
layer that the level routes on (see Views), so you route nothing across the
macro.

Pins
----

Signal pins sit on Metal3 on the west and east edges and on Metal2 on the
south edge. Each is a 0.20 x 0.72 um shape at the die edge. The table gives
the pin centres along the edge, in um from the die's lower left corner (y on
the west and east edges, x on the south edge), as placed in run t4.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Side
     - Layer
     - Position (um)
   * - View stream
     - view_tdata[31:0]
     - west
     - Metal3
     - 687.54 to 714.42
   * -
     - view_tlast
     - west
     - Metal3
     - 715.26
   * -
     - view_tready
     - west
     - Metal3
     - 716.10
   * -
     - view_tvalid
     - west
     - Metal3
     - 716.94
   * - Image in
     - img_in_tdata[63:0]
     - east
     - Metal3
     - 328.86 to 690.06
   * -
     - img_in_tlast
     - east
     - Metal3
     - 669.06
   * -
     - img_in_tready
     - east
     - Metal3
     - 716.94
   * -
     - img_in_tvalid
     - east
     - Metal3
     - 718.62
   * - Image out
     - img_out_tdata[63:0]
     - east
     - Metal3
     - 443.10 to 732.90
   * -
     - img_out_tlast
     - east
     - Metal3
     - 511.98
   * -
     - img_out_tready
     - east
     - Metal3
     - 675.78
   * -
     - img_out_tvalid
     - east
     - Metal3
     - 677.46
   * - Clocks
     - view_clk
     - west
     - Metal3
     - 717.78
   * -
     - core_clk
     - east
     - Metal3
     - 733.74
   * -
     - tck
     - south
     - Metal2
     - 2,671.20
   * - Resets
     - view_rst_n
     - west
     - Metal3
     - 702.66
   * -
     - core_rst_n
     - east
     - Metal3
     - 702.66
   * -
     - trst_n
     - south
     - Metal2
     - 2,771.04
   * - TAP
     - tms
     - south
     - Metal2
     - 2,688.48
   * -
     - tdi
     - south
     - Metal2
     - 2,702.88
   * -
     - tdo
     - south
     - Metal2
     - 2,731.68
   * - Scan
     - scan_out[11:0]
     - south
     - Metal2
     - 2,095.20 to 3,136.80
   * -
     - scan_en
     - south
     - Metal2
     - 2,099.04
   * -
     - scan_in[11:0]
     - south
     - Metal2
     - 2,100.00 to 3,141.60
   * -
     - scan_mode
     - south
     - Metal2
     - 2,103.84

The bits of a bus are not in order along the edge, and the scan_in and
scan_out bits are interleaved across the whole test range, so take each bit's
position from the LEF.

The pin script (``flow/zbp_top/pins.tcl``) only fixes a region for each
group, and it is unchanged since run t4. Within its region the flow's pin
placer sets each pin from the cell placement, so a later run can move pins
inside these regions.

=====  =======================================  ===========================  ===============================
Side   Pins                                     Region                       Derivation
=====  =======================================  ===========================  ===============================
west   view stream, view_clk, view_rst_n        y 687.18 to 987.18           the ring channel, level with
                                                                             the south ring SRAMs' top edge
east   image streams, core_clk, core_rst_n      y 60.48 to 871.44            the south band below the
                                                                             partitions
south  tck, trst_n, TAP, scan                   x 2,094.72 to 3,142.08       40% to 60% of the die width
=====  =======================================  ===========================  ===============================

The signed-off constraints give the ports these budgets. The delays count
from the mean clock arrival of the top's registers. Every input is driven by
an ``sg13g2_buf_4`` and every output drives 20 fF.

===================================================  ========  ================  ==================
Ports                                                Clock     Input, output     Modes
===================================================  ========  ================  ==================
view_tdata, view_tvalid, view_tlast, view_tready     view_clk  7.2 ns            func, bist
img_in_*, img_out_*                                  core_clk  4.4 ns            func, bist
tms, tdi, tdo, scan_in, scan_out                     tck       20 ns             func, shift, bist
scan_en, view and image ports                        tck       20 ns             shift
===================================================  ========  ================  ==================

In func and bist the scan ports carry nothing. Their paths are also bounded
to 31.76 ns across the clocks, and their hold is not checked. core_rst_n and
view_rst_n are bounded to one core_clk period from the pin, and trst_n to one
tck period. In shift every reset is bounded to one tck period.

Supply
------

VDD and VSS enter at twelve taps on the TopMetal2 core ring, three of each
on the north and south edges, where the chip's ring puts them. The taps are
spread evenly along each edge at odd twelfths of the die width, alternating
VDD and VSS. On the north and south sides the ring is 20 um wide for each
net, with VDD outside and VSS inside. In the database the supply pins are the
ring's north and south segments and the horizontal TopMetal2 straps, 25 um
wide at a 100 um pitch for each net.

=====  ======  ===================================  =========
Net    Edge    x (um)                               y (um)
=====  ======  ===================================  =========
VDD    north   436.40, 2,182.00, 3,927.60           2,595.28
VDD    south   436.40, 2,182.00, 3,927.60           20.48
VSS    north   1,309.20, 3,054.80, 4,800.40         2,570.28
VSS    south   1,309.20, 3,054.80, 4,800.40         45.48
=====  ======  ===================================  =========

The specification allows 2% of static drop per rail at 1.25 times full-load
power, which is 1.6% at the workload's power. The drops of the two levels add,
so the plan shares this as 0.5% inside a partition and 1.1% in the top
(Zelkova-BP plan, IR drop). Sign-off solves the top with its supply held
ideal at the twelve taps, so any drop between the chip's pads and the taps is
outside these shares.

========  ======  =====  ==========  ==========
Level     Limit   Run    VDD         VSS
========  ======  =====  ==========  ==========
zbp_part  0.5%    r12    0.077%      0.065%
zbp_top   1.1%    t12    0.601%      0.566%
========  ======  =====  ==========  ==========

The maps are ``runs/zbp_part_ir_r11.png`` (run r12 gives the same figures)
and ``runs/zbp_top_ir_t12.png``.
The top's analysis counts each partition with the 25.16 mW of its own
sign-off run, so the partitions' current through the top's straps is in its
figure. The worst point of both rails lies over u_part3, the partition
farthest from the supply points. In run t9 the top's VSS drop was 1.014%,
because the partitions' grid halo cut the VSS straps in the channels. With
the halo on the partitions' north and south sides only, both rails now drop
about the same.

Clocks
------

==========  ========  =========  ===========================================
Clock       Port      Period     Domain
==========  ========  =========  ===========================================
core_clk    east      11.76 ns   everything but the two below
view_clk    west      16.0 ns    view receiver, write side of the view FIFO
tck         south     50.0 ns    TAP, and every register while scan_mode is 1
==========  ========  =========  ===========================================

The three clocks are asynchronous to each other. core_clk and view_clk each
pass a root mux in ``zbp_clk_ctrl``, which selects tck while scan_mode is 1,
and then a root clock gate, which closes after 16 idle cycles of its clock.
A word offered after an idle time is taken within 4 cycles of its clock
(Zelkova-BP interface, Power states), so the DRAM controller and the view
link sender must allow for that wait.

The specification limits core_clk's insertion to 5.1 ns and its skew to
0.7 ns, counted flat from the core_clk port to every register and SRAM clock
pin of all five blocks, so that the tree balances with the DRAM controller.
The plan splits this between the levels.

===========================================  ==================  ==================
Share                                        Insertion, slow     Skew, each corner
===========================================  ==================  ==================
Root mux, root gate and the top's tree       3.3 ns              0.30 ns
Inside a partition                           1.4 ns              0.30 ns
Margin                                       0.4 ns              0.10 ns
===========================================  ==================  ==================

For the DRAM controller, what counts is the arrival of core_clk at the image
port registers, that is the registers behind img_in_* and ahead of
img_out_*. Sign-off holds them within 0.5 ns of their mean at each corner.
Run t4 missed that by 24 ps, and the flow now balances them once more as one
group. Balance the DRAM controller's own image registers to that mean at each
corner.

Run t4
~~~~~~

These figures are from run t4 and are kept for comparison. The port register
figures come from the clocks check of run t4's sign-off, which counts 1,139
core_clk registers at the image ports and 42 view_clk registers at the view
link. The flat figures come from ``make check-clock-tree`` on the sign-off
folders of runs t4 and r7, with the wires extracted by sign-off. Each
insertion is the mean of the early and late arrival. All are in ns in the
functional mode.

==============================================  ================  ================  ================
Figure                                          Slow, 1.08 V,     Typical, 1.20 V,  Fast, 1.32 V,
                                                125 C             25 C              -40 C
==============================================  ================  ================  ================
core_clk at the image port registers, mean      5.598             3.500             2.334
Largest distance from that mean (limit 0.5)     0.524, missed     0.286             0.153
view_clk at the view port registers, mean       3.003             1.856             1.205
Largest distance from that mean (limit 0.5)     0.037             0.040             0.032
core_clk flat insertion (limit 5.1)             4.809 to 6.550,   3.011 to 4.075    2.002 to 2.716
                                                missed
core_clk flat insertion, mean                   5.264             3.291             2.190
core_clk flat skew (limit 0.7)                  1.741, missed     1.064, missed     0.715, missed
==============================================  ================  ================  ================

At the slow corner the top's own sinks lie within 5.165 to 6.550 ns and the
partitions' within 4.809 to 5.470 ns. The latest sinks are the ring March
compares, which run t4 clocked 0.9 ns late on purpose, and the configuration
table registers. The partition alone gives 1.39 ns of insertion and 0.44 ns of
skew in run r7.

Run t19
~~~~~~~

These figures are from release 1.4, the signed-off state (runs t19 and
r16, ``runs/zbp_top_t19.rst``). The port register figures come from the
clocks check of run t19's sign-off, which counts 1,139 core_clk registers
at the image ports and 42 view_clk registers at the view link; each is the
mean of those registers' arrivals and the largest distance from it. The
flat figures come from ``make check-clock-tree`` on the sign-off folders of
runs t19 and r16, with the wires extracted by sign-off and the 682 spare
flop clock pins left out. All are in ns in the functional mode.

==============================================  ================  ================  ================
Figure                                          Slow, 1.08 V,     Typical, 1.20 V,  Fast, 1.32 V,
                                                125 C             25 C              -40 C
==============================================  ================  ================  ================
core_clk at the image port registers, mean      4.508             2.871             1.947
Largest distance from that mean (limit 0.5)     0.117             0.087             0.069
view_clk at the view port registers, mean       3.916             2.459             1.646
Largest distance from that mean (limit 0.5)     0.087             0.049             0.037
core_clk flat insertion (limit 5.1)             4.360 to 4.726    2.764 to 3.010    1.871 to 2.050
core_clk flat insertion, mean                   4.542             2.882             1.948
core_clk flat skew (limit 0.7)                  0.365             0.246             0.179
Partitions' sinks, flat                         4.482 to 4.715    2.830 to 2.982    1.900 to 2.017
==============================================  ================  ================  ================

Balance the DRAM controller's image registers to the core_clk means in the
first row. The latest flat sink at the slow corner (4.726 ns) stays within
5.1 ns with 0.37 ns to spare, and the skew within 0.7 ns at every corner.
The split between the levels is missed at the slow corner (partition
1.474 ns against its 1.4 ns share, the top's own sinks 0.363 ns apart
against 0.30 ns; ``doc/plan.rst``, Clock insertion and skew). tck in the shift mode keeps its 7,548 port
registers within 0.316 ns of their mean of 4.507 ns at the slow corner
(limit 1.5 ns), and the clock slew at the typical corner is at most
89.4 ps.

Run t17
~~~~~~~

Run t17 was the first build of release 1.4. Its sign-off clocks check
gave the port skews and means of run t19 to within 3 ps, but ``make
check-clock-tree`` gave no flat figure on it: it refuses a netlist with a
partly annotated net, and sign-off's extraction of one spare tie net parted
(``runs/zbp_top_t17.rst``). The ECO's tie mend (commit d14d3e0) closed
that in run t19.

Run t12
~~~~~~~

``make check-clock-tree`` on the sign-off folders of runs t12 and r12 gives
core_clk's flat insertion in the functional mode as 4.221 to 4.638 ns at
the slow corner (mean 4.425 ns, skew 0.417 ns against 0.7 ns), 2.695 to
2.975 ns at the typical corner (skew 0.280 ns) and 1.829 to 2.030 ns at the
fast corner (skew 0.201 ns). The partitions' sinks lie between 4.381 and
4.638 ns at the slow corner. Sign-off's clocks check passes the port skew
of every clock in run t12: at the slow corner core_clk keeps its 1,139 port
registers within 0.137 ns of their mean of 4.384 ns, view_clk its 42 within
0.087 ns of 4.045 ns, and tck in the shift mode within 0.306 ns. The image
and view rows of the table below were not measured again on run t12.

Run t10
~~~~~~~

These figures come from ``make check-clock-tree`` on the sign-off folders of
runs t10 and r11, with the wires extracted by sign-off. Each insertion is the
mean of the early and late arrival, in ns in the functional mode. The image
rows take every register of ``u_img_in`` and ``u_img_out`` (2,757), which
hold the image port registers, and the view rows every register of
``u_view_rx`` and ``u_view_fifo`` (581). Sign-off's clocks check passes the
port skew of every clock in run t10. At the image ports core_clk keeps
within 0.161 ns of its mean, at the view link view_clk within 0.064 ns, and
the largest figure is 0.215 ns, for tck in the shift mode.

==============================================  ================  ================  ================
Figure                                          Slow, 1.08 V,     Typical, 1.20 V,  Fast, 1.32 V,
                                                125 C             25 C              -40 C
==============================================  ================  ================  ================
core_clk at the image registers, mean           4.390             2.804             1.908
core_clk at the image registers, range          4.294 to 4.566    2.740 to 2.885    1.857 to 1.952
view_clk at the view registers, mean            4.062             2.569             1.734
core_clk flat insertion (limit 5.1)             4.252 to 4.835    2.698 to 3.011    1.792 to 2.006
core_clk flat insertion, mean                   4.397             2.796             1.890
core_clk flat skew (limit 0.7)                  0.583             0.314             0.213
==============================================  ================  ================  ================

At the slow corner the latest sink is the BIST clock pin of ``u_ring3``
(4.835 ns), and every other sink arrives by 4.630 ns. The partitions' sinks
lie between 4.297 and 4.576 ns. In run t9 the image registers arrived at
4.616, 2.901 and 1.932 ns on average, and the flat skew was 0.422 ns at the
slow corner.

Balance the DRAM controller's own image registers to the mean of the first
row at each corner.

Resets
------

core_rst_n, view_rst_n and trst_n are active low. Each is asserted
asynchronously and released through a two-flop synchronizer on its own
clock, so that clock must run for the release to take effect. While a reset
is asserted or being released, the ports in its domain accept and offer
nothing.

=============  =======================================================================
Reset          What it does
=============  =======================================================================
core_rst_n     Resets the core domain, with the ring bookkeeping, passes, STATUS and
               the BIST result, and flushes both sides of the view FIFO. Words in the
               image FIFOs are lost. view_tready, img_in_tready and img_out_tvalid stay
               0 until both the core and the view domain are out of reset. A core reset
               during a BIST run stops it at once and leaves every SRAM's contents
               undefined.
view_rst_n     Resets the view receiver and flushes both sides of the view FIFO.
               view_tready stays 0 until both domains are out of reset. Registers, the
               ring and passes of the core domain are kept.
trst_n         Resets the TAP only. A BIST run in progress goes on, and you can read its
               result afterwards. The TAP follows tms from the third rising edge of tck
               after trst_n has risen.
=============  =======================================================================

The interface sets no order of release, because the ports stay closed until
both the core and the view domain are out of reset. The four-state check of
the netlists asserts the three resets together and releases them in the order
trst_n, view_rst_n, core_rst_n (Zelkova-BP design checks, Unknown outputs
after reset), so that is the order that has been simulated on the netlist.

After a core or view reset, power-on included, the parser discards link words
up to the next tlast, because it cannot know whether the reset cut a packet.
The view link sender must therefore see both core_rst_n and view_rst_n. It
holds view_tvalid at 0 while either is low, then completes the packet that
the reset cut, if any, and sends one NULL packet (a single word 0x00000000
with tlast) before any other traffic (Zelkova-BP interface, Resets).

Configuration
-------------

Every register is written in-band on the view link by a CONFIG packet: a
header with type 2 in bits [31:28] and the register address in bits [11:0],
then the data word with tlast. The registers, their fields and their reset
values are listed in the Zelkova-BP interface (Configuration registers). After
reset you bring the design up as follows:

1. Release the resets with all clocks running, then send one NULL packet.
2. Write the geometry table, TVIEW[k] at 0x080 + 2k and TCHAN[k] at
   0x081 + 2k for the 32 segments. In release 1.5 a table write that comes
   while a pass is pending or a reload runs stalls the link until both have
   ended, sets STATUS.table_write_held and then applies to the next pass.
   Release 1.4 drops such a write and sets STATUS.table_write_dropped, so on
   that revision you change the table only after the first img_out word of
   the last pass requested (see Telling products and revisions apart).
3. Write the shadow set: U0, DUX, DUY and VBASE of each angle g at 0x000 + 4g
   to 0x003 + 4g, then ENABLE (0x040) and ROWS (0x042) if you need values
   other than their resets, 0xF and 512. For the slow-belt mode you set two
   bits of ENABLE. A shadow-set write stalls the link while a pass is pending and
   takes effect once that pass has copied the set.
4. Send the views as VIEW packets (header 0x10000000 and 256 sample words).
   After a core reset or a BIST run the next view committed goes to slot 0,
   and a view that a BIST run cuts is lost (see Memory BIST).
5. Send a PASS packet with the release count R in bits [6:0] (for example
   0x30000004 releases four slots when the reload ends).
6. Stream ROWS x 256 words into img_in and take the same number from img_out.
   Each word carries two pixels, and tlast marks the end of every row.
7. Read STATUS through the TAP. bad_packet, bad_address and img_framing
   must be 0, and on release 1.4 table_write_dropped too. A write of 1 to
   CONTROL bit 0 clears them. On release 1.5 bit 1 (table_write_held) only
   tells you that a table write waited.

A VIEW packet waits at its header while all 64 slots are held, so you send the
PASS that frees room before any view that needs it.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine on tck, tms, tdi and tdo, and
tdo changes on the falling edge of tck. tdo has no output enable and drives 0
outside Shift-IR and Shift-DR, so you provide the enable in the chip
wherever tdo must be high impedance. The instruction register has 4 bits
and captures 0101. After trst_n, or five tck cycles with tms at 1, the TAP is
in Test-Logic-Reset with IDCODE selected. There is no boundary-scan register,
so EXTEST and SAMPLE are not provided.

===========  ======  ====  ===================================================================
Instruction  Code    Bits  Data register
===========  ======  ====  ===================================================================
IDCODE       0001    32    captures the product's IDCODE (see Telling products and revisions apart)
MBIST        1000    8     capture: [0] busy, [1] done, [2] fail, [3] ring fail, [7:4] fail
                           of partitions 3 to 0. Update: [0] = 1 starts a run
STATUS       1001    16    captures STATUS (Zelkova-BP interface, STATUS)
BYPASS       1111    1     captures 0
other codes          1     as BYPASS
===========  ======  ====  ===================================================================

Telling products and revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software reads IDCODE through the TAP after trst_n. It takes the part number
from bits [27:12] first: 0xB9C0 is the 12-angle product (``zbp_top``) and
0xB9C1 the 16-angle derivative (``zbp_top_a4``). Only then does it compare
the version, bits [31:28], which counts the revisions of one part number. A
driver that reads the version alone would take the derivative (0x1B9C1A6B,
version 1) for release 1.4, program angles 0 to 11 and ENABLE 0xF, and leave
angles 12 to 15 at their resets, so each of them would add its row's sample
0 to every pixel of every pass.

==========  ===========  =======  ==========================================
IDCODE      Part number  Version  Product and revision
==========  ===========  =======  ==========================================
0x1B9C0A6B  0xB9C0       1        12-angle product, release 1.4
0x2B9C0A6B  0xB9C0       2        12-angle product, releases 1.5 and 1.6
0x1B9C1A6B  0xB9C1       1        16-angle derivative, release 2.0
==========  ===========  =======  ==========================================

The derivative behaves as release 1.5 in everything but its angle count (see
The 16-angle derivative). Release 1.5 is a metal-only revision of
``zbp_top``, with the same pins, timing views and partitions as release 1.4.
The two differ only in how a geometry table write behaves while a pass is
pending or a reload runs.

=======  ==========  ===============================  ==========================
Version  IDCODE      Table write during a pass        STATUS bit 1
=======  ==========  ===============================  ==========================
1        0x1B9C0A6B  dropped, the link keeps moving   table_write_dropped
2        0x2B9C0A6B  held, the link stalls until no   table_write_held
                     pass is pending and no reload
                     runs, then written
=======  ==========  ===============================  ==========================

A driver that serves both revisions can keep the release 1.4 rule and write
the table only when no pass is pending and no reload runs. It then works on
either one, and bit 1 stays 0 on both.

STATUS and the BIST result cross into the tck domain through two-flop
synchronizers, so a capture shows the core's state of about two tck cycles
earlier. The busy bit reads 1 from the update that starts a run, before the
core has taken the request.

The 16-angle derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative has four angles in each partition, so a pass backprojects 16
angles and a slice takes three quarters of the passes of the 12-angle
product. Partition p owns angles 4p to 4p+3, and you program U0, DUX, DUY and
VBASE of all 16 angles. Its reload takes about 8,200 cycles for 16 angles,
which is about 8,700 cycles an angle with a 512-row image against 11,436 for
the 12-angle product, 1.31 times the throughput at the same clock.

That gain needs a scan geometry whose passes fit the ring. The ring holds 64
views and is not written during a reload, and a pass of P adjacent angles
with a fan that spans F views needs P + F held slots. A 16-angle pass
therefore needs F of at most 48 views (a 48 degree fan at one degree a view,
for example). The design does not detect a geometry that breaks the bound:
the angles whose views were never held read other views' slots, and the
image is wrong without any status bit. A scanner whose fan spans more than 48
views runs the derivative with three partitions enabled (ENABLE 0x7, 12
angles a pass, F up to 52) and then gains nothing over the 12-angle product.

Memory BIST
-----------

BIST tests all SRAMs at once (16 in the 12-angle product, 20 in the
derivative) through their BIST ports with March C- on all-zero and all-one
words. core_clk must run throughout. In both products done rises 20,530 to
20,532 core_clk cycles (about 241.5 us at 85 MHz) after the TAP enters
Update-DR, with tck at 20 MHz (Zelkova-BP interface, Memory BIST). You run it
through the TAP:

1. Reset the TAP with trst_n or five tck cycles with tms at 1.
2. Shift 1000 into the instruction register (MBIST).
3. Shift an 8-bit data register with bit 0 at 1 and pass Update-DR. The run
   starts unless one is in progress.
4. Capture and shift the MBIST register until busy is 0 and done is 1.
5. Read fail, ring fail and the partition fail bits. They hold until the next
   start or a core reset.

In the netlist simulation of runs t12 and r12 (``runs/zbp_top_t12.rst``;
first shown on runs t6 and r9, ``runs/bist_netlist_t6.rst``)
a run on good SRAMs reads 0x02 (done). A fault in a ring SRAM reads 0x0E
(done, fail and ring fail), and faults in every partition read 0xF6.

A run opens every clock gate, halts the packet parser and the sequencer
between transfers and waits until the partition pipelines are empty. It
overwrites the ring and the angle rows, so afterwards the ring is empty and
the next view goes to slot 0. Traffic then goes on where it stopped, and a
pass that was in progress completes with its full number of words, whose
values are undefined. A VIEW packet that the run cut is lost without a
STATUS bit, so to know the slots you stop the view link between packets
before the start and keep it idle until done reads 1 (Zelkova-BP interface,
Memory BIST). The bist mode times the ring SRAMs on their BIST ports, as
during a run.

Scan test
---------

Every flip-flop of the top and the partitions is a mux-D scan flop with scan_en
on its scan enable. You hold scan_mode at 1 for the whole scan test. The root
muxes then send tck to the core and view trees in place of core_clk and
view_clk, which you hold low. scan_en at 1 holds every clock gate open, and the
reset synchronizers pass each reset pin straight to its domain, so you hold
the resets high through shift and capture. You shift with scan_en at 1 and
capture with scan_en at 0, with tck at 20 MHz. The SRAM wrappers hold every
read and write off while scan_mode is 1.

The top has twelve chains, from scan_in[k] to scan_out[k]. Chains 0 to 7 run
through the partitions, two in each, from scan_in[2p+j] through chain j of
``u_part<p>`` to scan_out[2p+j]. Chains 8 to 11 run through the top's own flops.
The lengths come from runs t10 and r11, whose stitching reported them and
whose routed netlists ``make check-scan-chains`` traced and shifted with
every chain passing (Zelkova-BP scan test, Chains).

=======  ===========================================  ======  ============  =======
Chain    Flops, by clock tree in shift order          Flops   Shift cycles  Lockups
=======  ===========================================  ======  ============  =======
0 to 7   partition core tree                          1,059   1,059         0
8        view 589, core 1,201, TAP 97                 1,887   1,887         2
9        core                                         1,887   1,887         0
10       core                                         1,887   1,887         0
11       core 1,886, then the TAP's tdo flop          1,887   1,886         0
=======  ===========================================  ======  ============  =======

A full load takes 1,887 tck cycles, or 94.35 us at 20 MHz. The tdo flop at the
end of chain 11 is clocked on the falling edge of tck and adds no shift cycle.
The two lockup latches (``scan_chain<N>_lockup<M>``) are the only latches of
the design. A later run can change the lengths, so take those of the final
netlist from that check's report. The check has no delays, and shift timing
is left to the shift mode's static timing.

The design is timed in three modes, each with its own constraints. All use
0.35 ns of setup and 0.05 ns of hold uncertainty and a 5% derate on cell and
net delays.

======  ==================================  =========================  ==========================================
Mode    Constraints                         Clocks timed               Held constant
======  ==================================  =========================  ==========================================
func    ``constraints/zbp_top/func.sdc``    core_clk, view_clk, tck    scan_mode 0, scan_en 0, the ring SRAMs'
                                                                       A_BIST_EN 0
shift   ``constraints/zbp_top/shift.sdc``   tck through the root       scan_mode 1, core_clk and view_clk 0
                                            muxes
bist    ``constraints/zbp_top/bist.sdc``    core_clk, view_clk, tck    as func, with the ring SRAMs' A_BIST_EN 1
======  ==================================  =========================  ==========================================

In shift, scan_en is left free, so that capture is timed as well as shift.

Views
-----

``make views`` writes the views of the partition and of the top from their
final databases into ``build/views/zbp_part`` and ``build/views/zbp_top``, and
``make signoff`` writes them after both levels are signed off. The target
first brings the final databases and the partition's abstract up to date
through the flow's own stamps. It then runs the view sessions four at a time
with one thread each (``VIEWS_JOBS`` and ``VIEWS_THREADS``), each logging to
``build/views/work``, and ends with a list of the files with their sizes, pins
and nets. It fails when a view was not written or was written empty.

In run t9 ``make signoff`` wrote all 28 views, and in run t12 (release 1.3)
again all 28. In run t10 it wrote 26, and
the target failed. The sessions of the top's slow and fast timing models
stopped on an assertion inside OpenSTA, in its clock reconvergence
pessimism search for a latch path while it found a clock's minimum period
(``build/views/work/zbp_top_slow.lib.log``). The typical session of the same
netlist wrote ``zbp_top_typ.lib``. Release 1.2 therefore has no
``zbp_top_slow.lib`` or ``zbp_top_fast.lib``, and the target's list of files
was not printed.

==========================  ===================================================  ===============================
File                        Contents                                             Written by
==========================  ===================================================  ===============================
``NAME.gds``                routed layout. The partition's holds its three       the flow (``6_final.gds``)
                            SRAMs, the top's the four partitions and the four
                            ring SRAMs as well
``NAME.lef``                abstract: signal pins on their layers, VDD and VSS,  partition:
                            and an obstruction on every layer the level routes   ``flow/zbp_part/abstract.tcl``,
                            on                                                   top: ``flow/views/lef.tcl``
``NAME_CORNER.lib``         timing model at one corner                           partition:
                                                                                 ``flow/zbp_part/abstract.tcl``,
                                                                                 top: ``flow/views/liberty.tcl``
``NAME.v``                  netlist for simulation, without fill, decap and      ``flow/views/netlist.tcl``
                            antenna cells
``NAME_timing.v``           netlist for timing with the SPEF: the simulation     ``flow/views/netlist.tcl``
                            netlist with the antenna diodes
``NAME_lvs.v``              netlist for LVS: every cell, with VDD and VSS        ``flow/views/netlist.tcl``
``NAME_CORNER.spef``        parasitics of the level's own nets at one corner     ``flow/views/spef.tcl``
``MODE.sdc``                constraints of func, shift and bist                  copies of ``constraints/NAME``
==========================  ===================================================  ===============================

The partition's abstract and timing models are the ones that the top was
built and signed off on, copied from ``build/zbp_part/abstract``. Each of the
top's netlists holds the partition's module ahead of ``zbp_top``, so that it
is complete. The top's SPEF covers only the top's own nets. For a flat
analysis you read the partition's SPEF once for each instance, with
``read_spef -path u_part0`` to ``u_part3``.

To build the views from other copies of the final databases, you give the
folders that hold them, for example
``make views VIEWS_PART_DIR=DIR VIEWS_TOP_DIR=DIR BUILD=/tmp/views_build``.
The partition's folder must contain ``6_final.odb``, ``6_final.gds`` and
``abstract/``, and the top's ``6_final.odb`` and ``6_final.gds``.

Corners
~~~~~~~

Every session that involves timing loads exactly one corner, because with
several loaded the fast view would take the slow corner's clock-to-output.
The wires are extracted with the kit's OpenRCX rules, with each via's
resistance taken from the technology LEF. The rules are nominal, so the
capacitance is scaled for the slow and fast corners, as in the partition's
own timing views.

======  ====================  =======================  ===================
Corner  Standard cells        SRAMs                    Capacitance scale
======  ====================  =======================  ===================
slow    ``slow_1p08V_125C``   ``slow_1p08V_125C``      1.12
typ     ``typ_1p20V_25C``     ``typ_1p20V_25C``        1.00
fast    ``fast_1p32V_m40C``   ``fast_1p32V_m55C``      0.88
======  ====================  =======================  ===================

The kit has no SRAM view at -40 C, so the fast views take the SRAMs at -55 C.

Timing models
~~~~~~~~~~~~~

A timing model is written with the level's flow constraints
(``flow/NAME/flow.sdc``), in which scan_en, and at the top scan_mode, is
free, so the model carries the scan arcs with the functional ones. The
constraints are read without their driving cells, because
``write_timing_model`` would count a port's driving cell into every arc from
it. The clocks are propagated with no source latency, so each clock pin
carries the level's insertion delay as its clock-tree path. Each input's
capacitance is that of its whole net inside the level, not only the gates'
pins. The top's model is timed with the partition's model of the same corner.

The top's sessions read the flat timing netlist rather than the database. In
the database the strong buffers after the top's clock gates carry their
hierarchical path in their own name, and the SPEF reader cannot find them
through the hierarchy. A session stops when the SPEF names a net or pin that
the netlist lacks, because the model would then be written without those
parasitics.

The models hold timing only, with no power data and no ``pg_pin`` groups.
The partition's models, written from its database, list VDD and VSS as
plain input pins without capacitance. Their ``area`` is the sum of the cells'
areas, not the outline.

Constraints
~~~~~~~~~~~

The SDC files are the project's constraints as signed off. They source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which sets the port budgets
against the mean clock arrival of the level's registers, so you need that
file wherever you read them. The top's ``bist.sdc`` reads ``func.sdc`` from
beside it.

Checks
~~~~~~

The views are judged by the project's sign-off (``signoff run
signoff/zbp_part.toml`` and ``signoff/zbp_top.toml``), which reads the files in
``build`` that the views copy. The project adds no check of its own on the
views.

===============================  ===============================================================
Sign-off check                   What it judges of the views
===============================  ===============================================================
``drc``                          each level's ``6_final.gds``, which ``NAME.gds`` copies, is the
                                 database's and has no violation of the kit's rules
``lvs``                          each pin and port extracted from that GDS is on the net that the
                                 database gives it
``levels`` (top)                 the partition's GDS that the top merges passed a whole sign-off
                                 run at the partition's level
``macros`` (top)                 the partition's abstract, which ``zbp_part.lef`` copies, is the
                                 one that the top was made with, and its timing models (copied
                                 as ``zbp_part_CORNER.lib``) and its RTL have the abstract's
                                 signal pins and directions
timing (``sdc`` and the others)  each mode's ``constraints/NAME/MODE.sdc``, which ``MODE.sdc``
                                 copies, is read at every corner on the final layout, and a name
                                 that matches nothing fails
===============================  ===============================================================

Two further checks that compare views judge none of these. ``rebuilt``
compares the committed views with the ones just built, but the views are not
committed and neither configuration names them under ``[[rebuilt]]``. ``lef``,
which holds an abstract to its layout, is a check of cell libraries and does
not run on a block's configuration.

Not judged, by sign-off or by the project:

- the top's own views (``zbp_top.lef`` and ``zbp_top_CORNER.lib``), which no
  configuration reads because no level uses the top as a macro
- the SPEF files of both levels, because sign-off extracts its own parasitics
- the three netlists of each level, because sign-off reads the databases, and
  no simulation or LVS is run on them
- the partition's timing models against a flat analysis of its layout, which
  sign-off leaves out at a hardened block, and the top's models likewise
- views built from other folders with ``VIEWS_PART_DIR`` and ``VIEWS_TOP_DIR``,
  which are not the files that sign-off reads
- the slack in the sessions' logs, which comes from the flow constraints and
  not from the modes that sign-off times

Open points
-----------

- Release 1.3 has no open item in ``signoff/pending``. Release 1.2's two
  items are closed in run t12: the top's setup slack is +0.726 ns against
  the release target of +0.5 ns, and flat timing passes every mode, with
  shift hold +0.016 ns at the fast corner where run t10 read -0.057 ns.
- These figures of run t12 have the least margin: flat hold of +0.016 ns at
  the fast corner from ``u_ring_ctrl/low_word[9]`` to ``ring_din[9]``
  (sign-off +0.054 ns), flat setup of +0.466 ns inside the rebinner
  (sign-off +0.726 ns), and the flat core_clk skew of 0.417 ns against
  0.7 ns at the slow corner.
- Partial-load power and the top's IR drop, which had little margin in run
  t9, now have room: 56.8% against 60%, and 0.601% on VDD against the top's
  share of 1.1%.
- Pin positions can move within their regions in a later run. The final
  run's LEF is the reference.
- The top's own LEF and Liberty views, which you use for the chip, are
  judged by no check.
