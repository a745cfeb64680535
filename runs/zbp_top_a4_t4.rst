zbp_top_a4 run t4: the top with its ECO, on run r3's partition
==============================================================

Run t4 is the derivative's first top to go through its whole flow, the
ECO included, to GDS. It was built on a new machine from committed files in
an empty build folder: synthesis with ``make synth-top PRODUCT=a4`` beside
the partition's run r3 (``runs/zbp_part_a4_r3.rst``), then ``make final-top
PRODUCT=a4`` at 8 threads once r3's views were written, on commit 5153688
with the restart fix of design review finding V2 (commit 99cc861) in place
before the ECO started. The flow is the one of run t3's second ECO
(``runs/zbp_top_a4_t3.rst``), whose run was lost with its machine: the ECO
routes globally only what it changes. From floorplan to GDS took 1 hour 55
minutes.

.. image:: zbp_top_a4_routed_t4.png

The picture (``make picture-top-routed PRODUCT=a4``, from the final
database) shows the ring SRAMs and the logic west of the four partitions,
the 181 spare clusters of the top in green, and the partitions as blocks.

Clock tree and routing
----------------------

The stages up to detailed routing repeat run t3 figure for figure: the
tree's hook cloned 5 clock buffers in 3 passes to keep every clock net
within 8 loads, and the slow corner read:

=============================================  =====================================
Stage (slow corner, the flow's parasitics)     core_clk, and slack
=============================================  =====================================
after the tree (placement parasitics)          latest sink 4.130 ns; setup +0.53, hold +0.09 ns after its repair
global routing, after the balance              latest sink 4.128 ns, group centres 4.063 to 4.207 ns; setup +0.41 ns
ECO, extracted wires, before its repair        latest sink 4.663 ns; setup -1.99 ns, hold -0.02 ns
ECO, after the balance and the repair          group centres 4.460 to 4.582 ns; setup +0.56, hold +0.10 ns
=============================================  =====================================

The global route of the routing stage had no overflow (Metal2 15.5%,
Metal3 16.2% used). Its antenna repair's incremental reroute left four
routing cells at one track over capacity, between the view FIFO and the
rebinner (x 1,159 to 1,354 um, y 742 to 821 um), which detailed routing
cleared: 0 violations.

The ECO
-------

The ECO added 365 cells (166 hold buffers, 128 clock balance cells, 37
synchronizer and 33 view FIFO crossing delays, 1 hold mend cell), resized
27 and swapped pins on 9, and removed 21 decap cells beside new or moved
cells. Its incremental global route disabled the non-default rule of one
view FIFO clock net to reduce congestion (GRT-0273) and ended with
congestion (GRT-0115). Its routing session met 20,227 violations in the
first pass and none after the eleventh. One antenna round followed: 29
violations, 58 diodes, routed with the clock tree's non-default rules off
654 nets (FLW-0993), 239 violations in that restart's first pass and none
at its end; the second round found none, and the tie mend check found the
tie nets whole. The ECO through the tie mend check took about 36 minutes.

Sign-off
--------

``signoff run signoff/zbp_top_a4.toml -D build=BUILD -j 6 --record``, every
mode:

  FAIL  slack        setup/func/slow: -4.9463 ns, u_rebin/bank00[0] to u_rebin/delta1_5[14]; 27 of 16334 endpoints miss
                     hold/func/slow: -0.66557 ns, u_view_fifo/g_entry[5].entry[28] to g_entry[6].entry[28] SCD; 14 endpoints
                     hold/func/fast: -0.29951 ns, u_view_fifo/g_entry[9].entry[31] to entry[30] SCD; 21 endpoints
  FAIL  electrical   slew 4.586 ns at u_view_fifo/fifo_delay_528182/A (at most 2.507), 20 pins at the slow corner;
                     483.2 fF at u_view_fifo/place19442/X (at most 300); slew 0.3976 ns at u_ring3/u_macro/A_BM[28] (fast, at most 0.38)
  FAIL  clocks       clock pin slew 218.55 ps at u_view_fifo/g_entry[5].entry[27] CLK (typical, at most 150); 8 of 7598 pins
  ERROR lvs          inside/zbp_part_a4: nothing shows that this macro is clean

and passed lock, design, size, structure, antenna, placement, bench,
crossings, equiv, grid, parasitics, corners, coverage, constrained,
exceptions, sdc, macros, power, gatesim, routing, ir, rtl and mutants.
(drc had not ended when this record was written, and levels was run
apart: see the end of this record.)

**Why setup and slew fail.** Every failing path runs through cells that the
ECO resized and that its legalization then moved far from where they
stood. Comparing the cells' places in the routed database (``5_2_drt.odb``)
and the ECO's (``5_2_eco_placed.odb``): 23 cells moved, 16 of them more than
20 um, all resized ones (u_rebin/_15544_ 156 um, u_rebin/_15354_ 133 um,
u_rebin/_16473_ 119 um, u_rebin/place19674 115 um). The worst path::

  u_rebin/bank00[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)            5.189
  ...
  u_rebin/_15353_/Y (sg13g2_nand3_1)   259.4 fF  3.505 slew  15.100
  u_rebin/_15354_/Y (sg13g2_a21oi_2)   153.2 fF  1.465 slew  17.272

where _15353_ drives the a21oi that the legalization moved 133 um away.
The ECO's repair timed its changes before the legalization, which holds
every unchanged cell in place, and it reads no timing after the
legalization, so it did not see this. Around u_rebin/_15544_ (an a21oi_1
made an a21oi_2) the routed database shows why the cells went so far: the
cell ends 0.04 um short of a hard placement blockage under a TopMetal1
stripe (``flow/zbp_top/strap_blockages.tcl``; a VDD and a VSS stripe of
10 um each, 4 um apart); of the 42.4 um of its row within 20 um on either
side, about 16 um lie under the two blockages and 25.9 um are covered by
cells, so no site is free nearby, and every neighbour is held.
A probe in a scratch copy of the ECO (its session up to the legalization,
4 threads) took the decap off the rows within 12 um and two rows of each of
the 391 cells to be legalized (725 decap cells): the largest moves stayed
145, 133 and 119 um, and 190 of the 391 cells, new ones among them, moved
more than 20 um. A second probe freed the 2,553 held cells within 15 um
and two rows of those 391 instead: the largest moves of the changed cells
were still 111, 105 and 104 um (159 over 20 um), and the freed neighbours
moved up to 134 um. Neither the decap nor the held neighbours are what
blocks them: the rows are full. In the routed database (a script that
sums cell, row and blockage areas in 200 um squares), logic covers 114.5%
of the row area outside the blockages in the square around
u_rebin/_15544_ (x 945 to 1,145 um, y 630 to 830 um; the sum takes each
blockage's whole overlap with the square, rows or not, so the figure is
high), 90.3% in the square by the view FIFO's delay cells (x 1,250 to
1,450 um, y 700 to 900 um), and 3.5% in a square of the east of the band
(x 3,000 to 3,200 um, y 300 to 500 um), where decap takes 13.6%. The top's logic is packed against the
ring and the rebinner and leaves the east of its band nearly empty. The view FIFO's slew misses are on the new
crossing delay cells' input nets (the nand4 at u_view_fifo/_1371_, 390 um
of wire to fifo_delay_528182): those nets did not exist when the wires were
extracted, so the ECO timed them without parasitics, and the delay cells
themselves were among the cells moved far. Run t2, without the ECO, already
had 2.686 ns on the same kind of net (u_view_fifo/fifo_data[15]), so the
long view FIFO nets come from placement. Three changes follow for the next
run, and none was made in this one: the top's placement leaves room by
the ring and the rebinner (a lower placement density there, or padding on
their cells), since no ECO legalization can find sites in full rows; the
ECO times the legalized database, on estimated wires for the new nets,
before it writes it; the view FIFO's long nets get a buffer in the
placement's repair.

**Why lvs stopped.** Sign-off takes a hardened block as clean only from an
earlier run whose report lists the SHA-256 of that very GDS among its
inputs, and a report lists only files inside the project's folder. Runs
r2, r3 and t3 to t4 were signed off with ``-D build=`` a folder outside it,
so the partition's report, although its drc and lvs passed, lists no GDS,
and the top's lvs cannot take the partition as clean. A probe of the top's
lvs alone, with the partition's report linked under ``build/signoff``,
stopped the same way, since that report still lists no GDS. The partition
was therefore signed off again with ``build/`` itself, a link to the same
folder (see the end of this record).

Own checks
----------

On the final databases of r3 and t4, with ``make ... PRODUCT=a4
BUILD=BUILD``:

=============================  ======================================================================
Check                          Result
=============================  ======================================================================
check-floorplan-top-final      PASS; TopMetal2 straps 23.4% (VDD) and 24.3% (VSS) of the die
check-scan-chains              PASS; 12 chains, 8 of 1,386 and 4 of 1,899 flops (1,898 shift cycles on chain 11, whose last flop is the TAP's falling-edge tdo), 2 lockup latches; 850 spare flops left out
check-spares                   PASS; 4,390 spares in 181 clusters, 10.07% of 43,588 functional cells, farthest cell 128.5 um; 10,310 spares in the design
check-xprop                    PASS; 0 unknown of 3,381 control output samples; IDCODE 1b9c1a6b
check-clock-gating             PASS; 99.4% gated (zbp_part_a4 98.7%, zbp_top_a4 98.6%)
check-sram-enable              PASS; every enable proof, 20 SRAMs
check-power                    PASS; full load 184.9 mW (cells 91.1, SRAM 93.8), idle 2.0%, partial 55.5%
bist-netlist                   PASS; good SRAMs, a ring fault and partition faults on 20 SRAMs; IDCODE 1b9c1a6b
=============================  ======================================================================

Flat timing, the flat clock tree and the clock shares read both sign-off
folders (r3's and t4's), with four copies of the partition:

=============================  ======================================================================
Check                          Result
=============================  ======================================================================
flat-timing                    FAIL; setup -5.152 ns on 27 endpoints (func and bist, slow), hold -0.709 ns on 15 (slow) and -0.309 ns on 28 (fast), in every mode
check-clock-tree               FAIL; core_clk at the slow corner from 4.244 to 5.432 ns (1.188 ns of skew, against 5.1 and 0.7 ns), 0.757 ns of skew at the typical corner; the fast corner passes (1.833 to 2.326 ns)
check-clock-shares             FAIL; root mux and gate 0.522 ns (share 0.4), inside a partition 1.739 ns at the latest (share 1.6, 1.597 to 1.629 ns on the mean), the top's sinks and the partitions' means 1.188 ns of skew (share 0.30); the trunk, 2.432 ns (share 2.9; the partitions' clock pins at 2.856 to 2.953 ns), and a partition's skew, 0.221 ns (share 0.30), are within their shares
=============================  ======================================================================

The flat tree's latest sinks are the rebinner's capture words
u_rebin/g_capture[3].word[*] at 5.43 ns, behind the clock gate whose net
``clknet_0_u_rebin/g_capture[3].clk_capture`` passes through the routing
cells that overflowed by the rebinner; the rest of the top's sinks lie
between 4.244 and about 4.6 ns, and the partitions' between 4.342 and
4.659 ns.

IR drop
-------

Sign-off's ir passed at both levels: 0.107% in the partition (run r3)
and a worst of 0.181% in the top at (5,680.4, 465.2) um, by the south-east
supply taps (``make ir-maps IR_PART_RUN=r3 IR_TOP_RUN=t4``):

.. image:: zbp_top_a4_ir_t4.png

.. image:: zbp_part_a4_ir_r3.png
   :height: 400

Partition sign-off in build/, and the top's lvs
-----------------------------------------------

The partition's sign-off was run again from ``build/`` (a link to the same
folder as r3's) with ``signoff run signoff/zbp_part_a4.toml -j 4 --record``:
``SIGNOFF PASS zbp_part_a4: 28 passed``, with the same figures, and its
report now lists ``build/zbp_part_a4/results/ihp-sg13g2/zbp_part_a4/base/6_final.gds``
among its inputs. The top's lvs and levels were then run alone from
``build/`` (``--only lvs,levels``, into a folder of their own)::

  PASS  lvs          11 of 11 items passed, 1021 s
          note: black boxes, not checked inside: zbp_part_a4 (passed in build/signoff/zbp_part_a4/report.json)
  PASS  levels       1 of 1 items passed, 0 s

So the top's lvs passes on t4's GDS with the partition taken as clean, and
the error of the whole run above is the build folder's, not the layout's.

Current density
---------------

``make check-current-density PRODUCT=a4`` needs the top's sign-off report
beside its IR folder, which the whole run writes only at its end (its drc
was still running). Sign-off's power and ir were therefore run alone from
``build/`` into a folder of their own (``--only power,ir``: ir PASS, power
148.09 mW at sign-off's workload), and the check read that folder
(``CURRENT_TOP_IR=...``): PASS at 1.25 times full load (184.9 mW), with
the partition's currents scaled by 1.607 and the top's own by 1.25 x
1.053. The worst ratio to the technology LEF's limit is 0.270 on the top's
VSS Metal1 rails, 0.264 on VDD, and 0.218 in the partition's VDD Metal1.

DRC
---

The whole run's drc had not ended when this record was written: at 2 hours
40 minutes, one of its extra decks (``extra5``, flat on one thread) was
still running, so that run wrote no verdict line, no ``report.json`` and
no figures to ``runs/signoff.csv``. Its back-end deck had already written
its report, and that report holds 16,384 markers of one rule,
``metal1_pin_Offgrid``, all in the top cell, against none in the
partition's own drc. Sign-off had not judged them when the run was left;
whether they count, and where they come from, is open. The partitions'
origins in the top (1,689.60 / 2,697.60 / 3,705.60 / 4,713.60 um by
872.22 um, R0) are on the 5 nm grid.

