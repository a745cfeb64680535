zbp_top run t23: the 12-angle top from main's RTL, with room for the ECO
=========================================================================

Run t23 is the 12-angle top on main's RTL, with the reset mends of the view
FIFO and the BIST request, the first of this product since run t22 stopped
in the ECO's tie mend. It was built on run r19's partition views, from the
floorplan on (synthesis was unchanged from run t22), with ``make final-top
TOP_THREADS=6 FLOW_THREADS=4`` on commit fe26a60, from 20:51 to 22:14
(1 hour 23 minutes), and signed off from the project's root with
``build/`` a link to the cache folder.

.. image:: zbp_top_routed_t23.png
   :width: 100%

The picture (``make picture-top-routed``, ``flow/zbp_top/picture.py`` on the
final database) shows the ring SRAMs and their channel in the west, the
south band of the top's logic with its 157 spare clusters in green, and the
power grid over the four partitions, whose abstracts it draws without their
obstructions.

Changes from run t22
--------------------

Both come from commit fe26a60:

- The top is placed at a density of 0.45 in place of 0.60, with one site of
  padding on either side of each cell through placement, the tree and the
  global route, as the derivative's top has been since its run t5. The ECO
  legalizes its cells without the padding.
- The tie mend moves the inputs of every gate that the extraction finds off
  the tie cell's part of the net (``scripts/spef_parted.py`` now lists
  them), each to the nearest other tie of its cluster, removes a tie net
  left without loads (FLW-0830), and mends up to three rounds. In run t22
  the mend had moved the gate nearest to another tie, ``spare_025_a21oi_1_1``,
  which lay on the tie's own part, while the parted gates were
  ``spare_025_o21ai_1_0`` and ``spare_025_o21ai_1_1``. Run on a copy of
  t22's database after its first mend, the new mend moved both, removed
  ``spare_025_tie_3`` and found every net whole at the next check.

Flow
----

=============================================  ===================================================
Stage (slow corner, the flow's parasitics)     Result
=============================================  ===================================================
after the tree and its repair                  setup +0.72 ns, hold +0.10 ns; latest sink 4.245 ns against the plan's 4.7 ns
global routing, after the balance              setup +0.58 ns, hold +0.10 ns; the incremental routes overflowed and every net was routed again (FLW-0975)
detailed routing                               0 violations
ECO, legalized database                        setup +0.79 ns, hold +0.10 ns
=============================================  ===================================================

The ECO added 243 cells. Its legalization moved 102 of them over 20 um, the
farthest 105.9 um (hold buffers such as ``u_ring_ctrl/hold26286`` and
``hold26208``), against 117 cells up to 214.0 um in run t22. One antenna
round inserted 23 diodes and the second found none. The tie mend's first
check found ``spare_040_tie_1`` parted; the mend moved the inputs of its
four loads (``spare_040_nand2_1_1``, ``nand2_1_2``, ``nor2_1_0`` and
``nor2_1_1``) to ``spare_040_tie_5``, removed the net, whose tie cell
``spare_040_tielo_1`` stays open, and the second check found every net
whole.

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 8 --record``, with the kit's extra
rules, from 22:34 to 23:33, on run r19's partition report::

  PASS  crossings    13 of 13 items passed, 191 s
  PASS  drc          3 of 3 items passed, 2736 s
          note: black boxes, not checked inside: zbp_part (passed in /var/cache/zbp-build/signoff/zbp_part/report.json)
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS zbp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

===========================================  ==================  ==================
Figure (sign-off, slow corner unless named)  Run t21 (rel. 1.5)  Run t23
===========================================  ==================  ==================
setup slack                                  +0.669 ns           +1.129 ns
hold slack (fast corner)                     +0.084 ns           +0.080 ns
clock pin slew, typical                      n/a                 85.7 ps (limit 150)
mean clock arrival, core_clk                 n/a                 4.390 ns (typical 2.800, fast 1.901)
clock skew (sign-off's figure)               n/a                 0.496 ns
power, sign-off's workload                   118.49 mW           118.98 mW
IR drop, VDD (limit 0.88%)                   0.601%              0.600%, over u_part3 at (4,755.6, 1,712.5) um
IR drop, VSS                                 0.565%              0.565%
cell area                                    964,005 um2         966,573 um2
signal wire                                  3,500,132 um        3,714,286 um
cells after synthesis                        27,934              28,132
===========================================  ==================  ==================

The wire grew by 6% with the lower placement density. Run t21 is release
1.5's metal-only revision of release 1.4's layout, whose RTL has both reset
faults.

.. image:: zbp_top_ir_t23.png
   :width: 100%

The static drop on VDD at sign-off's power (``make ir-maps IR_PART_RUN=r19
IR_TOP_RUN=t23``, red at 1.1%) peaks over ``u_part3``, as in release 1.5.

.. image:: zbp_part_ir_r19.png
   :height: 400

Own checks
----------

On r19 and t23, with the thread counts of the build:

=============================  ======================================================================
Check                          Result
=============================  ======================================================================
check-floorplan-top-final      PASS
check-floorplan-part-final     PASS
check-scan-chains              PASS; 16,033 of 16,033 flops on 12 chains (8 of 1,059 flops, 4 of 1,890 shift cycles), shifted; 674 spare flops left out
check-spares                   PASS; 3,808 spares in 157 clusters, 9.03% of 42,164 functional cells, farthest cell 128.4 um
check-xprop                    PASS; 0 unknown of 3,381 control output samples; IDCODE 2b9c0a6b
check-clock-gating             PASS; 99.3% gated (zbp_part 98.6%, zbp_top 98.5%)
check-sram-enable              PASS; every enable proof, 16 SRAMs
check-power                    PASS; full load 143.98 mW, idle 2.2%, partial 56.9% (estimates)
bist-netlist                   PASS; good, ring fault and partition fault runs, IDCODE 2b9c0a6b in each
flat-timing                    PASS; setup +0.750 ns (func and bist, slow), hold +0.022 ns (fast), in every mode
check-clock-tree               PASS; core_clk at the slow corner from 4.184 to 4.673 ns (0.488 ns of skew, against 5.1 and 0.7 ns)
check-current-density          PASS; worst ratio 0.283 (the top's VSS Metal1 rails), 0.278 in the partition, at 1.25 times full load
check-clock-shares             FAIL; inside a partition 1.555 ns at the slow corner (share 1.4), the top's sinks and the partitions' means 0.469 ns of skew at the slow corner and 0.331 ns at the typical (share 0.30); the top's tree to the partitions (3.119 ns, share 3.3) and a partition's skew (0.210 ns) are within their shares
=============================  ======================================================================

The worst flat setup path runs from ``u_img_in/delay_ptr[3]`` to
``u_img_add/sum_data[62]``, and the worst flat hold path from
``u_part2/u_io.psum0[6]`` to ``u_img_add/g_part[2].held0[6]``.

Clock shares
------------

The plan's split of the flat clock budget stays open (``signoff/pending``,
clock_shares). The partition's share is missed by run r19's own tree, which
this run did not change. The top's spread of 0.469 ns at the slow corner
is wider than run t21's 0.365 ns: this run's tree balanced the top's sinks
from 4.184 ns, where release 1.5's started at 4.360 ns. The flat limits
pass.
