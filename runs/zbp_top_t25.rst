zbp_top run t25: the 12-angle top with the macro diodes
=======================================================

Run t25 is the 12-angle top with the antenna diodes of
``flow/common/macro_diodes.tcl`` (``doc/plan.rst``, Antenna diodes), on run
r21's partition. It was built in an empty build folder with ``make
final-top PRODUCT=a3`` (6 threads) on commit 928da9f, from 05:07 to 06:46
(1 hour 39 minutes), and signed off from the project's root with
``build/`` a link to the cache folder, from 06:47 to 07:41::

  signoff run signoff/zbp_top.toml -j 6 --record

.. image:: zbp_top_routed_t25.png
   :width: 100%

The picture (``make picture-top-routed``) shows the ring SRAMs and their
channel in the west, the south band of the top's logic with its spare
clusters in green, and the power grid over the four partitions.

Changes from run t23
--------------------

The partition is run r21, whose diodes sit beside every gate that its
input ports drive. At the top, the global routing stage places diodes after
its repairs and before ``repair_antennas``, and the ECO again after its
timing repair::

  5_1_grt: [INFO FLW-0964] macro diodes (grt_diode_): 1017 added, 124 spots
    already had one; spots: 348 partition inputs, 208 gates that partitions
    drive, 585 SRAM inputs on nets over 50 um
  5_2_eco: [INFO FLW-0964] macro diodes (eco_diode_): 978 added, 167 spots
    already had one; spots: 348 partition inputs, 208 gates that partitions
    drive, 589 SRAM inputs on nets over 50 um

A diode counts as present within 8 um of its spot. Detailed placement put
most of the routing stage's diodes farther away (the median diode lies
44 um from the nearest other input pin of its net, 90% within 99 um), so the
ECO placed a second diode on most of those spots: 978 diodes that a wider
reach would have left out. With the routing stage's diodes they took the
top's cell area 9,311 um2 over run t23's, and they made the ECO's legalization move 1,226 cells,
680 of them over 20 um, the farthest 130.0 um
(``u_view_fifo/fifo_delay_1126036``), against 243 cells up to 105.9 um in
run t23.

Flow
----

=============================================  ===================================================
Stage (slow corner, the flow's parasitics)     Result
=============================================  ===================================================
after the tree and its repair                  setup +0.50 ns, hold +0.10 ns; latest sink 4.103 ns against the plan's 4.7 ns
global routing, after the balance              setup +0.51 ns, hold +0.10 ns; 56 diodes and 129 jumpers from ``repair_antennas``
detailed routing                               0 violations
ECO, legalized database                        setup +0.79 ns, hold +0.10 ns
=============================================  ===================================================

The ECO's first antenna round found 43 nets and inserted 45 diodes, and the
second found none. Its tie mend's first check found ``spare_017_tie_2``
parted; the mend moved the inputs of its three loads to ``spare_017_tie_4``
and ``spare_017_tie_5`` and removed the net, whose tie cell
``spare_017_tielo_2`` stays open, and the second check found every net
whole.

Sign-off
--------

``SIGNOFF PASS zbp_top: 30 passed; not applicable: frozen, rebuilt, faults,
record``, with the kit's extra rules::

  PASS  antenna      1 of 1 items passed, 113 s
          note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of zbp_part
  PASS  crossings    13 of 13 items passed, 192 s
  PASS  drc          3 of 3 items passed, 3275 s

===========================================  ==================  ==================
Figure (sign-off, slow corner unless named)  Run t23             Run t25
===========================================  ==================  ==================
setup slack                                  +1.129 ns           +1.260 ns
hold slack (fast corner)                     +0.080 ns           +0.071 ns
clock pin slew, typical                      85.7 ps             84.2 ps (limit 150)
mean clock arrival, core_clk                 4.390 ns            4.211 ns (typical 2.690, fast 1.827)
clock skew (sign-off's figure)               0.496 ns            0.589 ns
power, sign-off's workload                   118.98 mW           118.59 mW
IR drop, VDD (limit 0.88%)                   0.600%              0.600% (7.20 mV), over u_part3
cell area                                    966,573 um2         975,884 um2
signal wire                                  3,714,286 um        3,716,016 um
===========================================  ==================  ==================

.. image:: zbp_top_ir_t25.png
   :width: 100%

The static drop on VDD at sign-off's power (``make ir-maps IR_PART_RUN=r21
IR_TOP_RUN=t25``, red at 1.1%) peaks over ``u_part3`` at (4,755.6,
1,712.5) um, as in run t23.

Strict antenna check
--------------------

``make check-antenna-strict PRODUCT=a3`` on this run's GDS, 29.8 minutes at
four threads (the names as the current script gives them from the same
report)::

  antenna_strict: zbp_top: 20 items of the strict deck, KLayout 29.8 min
  stands gate at (3258.95, 908.02) of zbp_part in zbp_top, u_part1 zbp_part (the gate lies inside this macro): 201 on Metal2
  stands gate at (3353.49, 1654.70) of zbp_part in zbp_top, u_part1 zbp_part (the gate lies inside this macro): 202 on Metal4
  antenna_strict: 4 gates at or over the limit of 200 stand at 220 or less
  antenna_strict: PASS

No top net, partition input or SRAM input is at or over the limit. The two
nets that stand are the partition's own, which run r21's check of the
partition alone found at the same ratios (a scan flop's input at 201 on
Metal2 and a hold buffer's input at 202 on Metal4); KLayout reports a gate
inside a partition once, at one of its four placements.

Own checks
----------

On r21 and t25, each target of ``make signoff-checks`` run by itself with
``PRODUCT=a3`` after the sign-offs (``check-antenna-strict`` above):

=============================  ======================================================================
Check                          Result
=============================  ======================================================================
check-floorplan-top-final      PASS
check-floorplan-part-final     PASS
check-scan-chains              PASS; 16,033 of 16,033 flops on 12 chains, shifted; 678 spare flops left out
bist-netlist                   PASS; good, ring fault and partition fault runs, IDCODE 2b9c0a6b in each
flat-timing                    PASS; setup +0.883 ns (func and bist, slow), hold +0.001 ns (fast), in every mode
check-clock-tree               PASS; core_clk at the slow corner from 4.035 to 4.379 ns (0.344 ns of skew, against 5.1 and 0.7 ns)
check-xprop                    PASS; 0 unknown of 3,381 control output samples; IDCODE 2b9c0a6b
check-clock-gating             PASS; 99.3% gated (zbp_part 98.6%, zbp_top 98.5%)
check-sram-enable              PASS; every enable proof, 16 SRAMs
check-power                    PASS; full load 143.57 mW, idle 2.1%, partial 56.8% (estimates)
check-current-density          PASS; worst ratio 0.278 (the partition's VDD Metal1 rails), 0.219 in the top, at 1.25 times full load
check-spares                   PASS; 3,856 spares in 159 clusters, 9.17% of 42,028 functional cells, farthest cell 134.2 um
check-clock-shares             FAIL; inside a partition 1.551 ns at the slow corner (share 1.4), the top's sinks and the partitions' means 0.344 ns of skew at the slow corner (share 0.30; 0.257 ns at the typical); the top's tree to the partitions (2.811 ns, share 3.3) and a partition's skew (0.199 ns) are within their shares
=============================  ======================================================================

The flat hold margin is 0.8 ps, on ``u_part2/u_io.psum1[14]`` to
``u_img_add/g_part[2].held1[14]`` at the fast corner, against run t23's
+0.022 ns: it passes, but with less room than any earlier run of this top.
The worst flat setup path runs from ``u_seq/req_t[6]`` to
``u_rebin/chan_step1[12]``.

The clock shares stay open (``signoff/pending``, clock_shares), closer than
in run t23: the top's spread is 0.344 ns against t23's 0.469 ns at the slow
corner.
