zbp_top_a4 run t5: room for the ECO, and the reset mends
========================================================

Run t5 is the derivative's top on main's RTL with the reset mends of the
view FIFO and the BIST request (each reset now reaches only its own
domain's synchronizer, and the view FIFO's sides flush each other through a
handshake). It was built in an empty build folder on run r4's partition
views, with ``make final-top PRODUCT=a4 TOP_THREADS=6`` on commit 65dc14d,
from synthesis to GDS in 1 hour 23 minutes.

.. image:: zbp_top_a4_routed_t5.png

The picture (``flow/zbp_top/picture.py`` on the final database) shows the
ring SRAMs and their channel in the west, the south band of the top's
logic with its 178 spare clusters in green, and the power grid over the
four partitions along the north edge, whose abstracts it draws without
their obstructions.

Changes from run t4
-------------------

Run t4's ECO moved resized cells up to 156 um out of full rows by the ring
and the rebinner, and sign-off failed setup by 4.946 ns. Two changes
followed (commit 09fe50f):

- The top is placed at a density of 0.45 in place of 0.60, with one site of
  padding on either side of each cell through placement, the tree and the
  global route. The ECO legalizes its cells without the padding.
- The ECO lists its legalization's moves (FLW-0970) and times the legalized
  database, on the extracted wires and global-route estimates for its new
  nets.

Probe placements of one netlist (``scripts/row_fill.tcl``, 200 um squares)
judged the first change before the run:

===================================================  ===========================
Placement                                            Fullest square by the ring
===================================================  ===========================
density 0.60 (run t4's settings)                     69.1%
density 0.60, two sites of global padding            60.2% (the placer diverged, GPL-0998)
density 0.45, one site of detailed padding           58.6%
run t5                                               58.6%
===================================================  ===========================

Two starts before this one stopped early. The first went through the tree
with setup -1.95 ns on view_tready alone: the mended view FIFO's flush
request, a core_clk register, closes the port at once when a core reset
sets it, and the constraints held that path to the core clock's bound
counting the launch latency. The request changes on core_clk only while the
write side holds and view_tready is already 0, which an assertion in
``zbp_view_fifo`` now checks in every bench run, so the path is bounded by
one view_clk period beyond the port's budget (commit b381973). The second
start stopped at the floorplan, since that bound named the register, whose
name matched nothing before the netlist was flattened; it names the clock
now (commit 65dc14d).

Flow
----

=============================================  ===================================================
Stage (slow corner, the flow's parasitics)     Result
=============================================  ===================================================
after the tree and its repair                  setup +0.51 ns, hold +0.10 ns; latest sink 4.495 ns against the plan's 4.9 ns
global routing, after the balance              setup +0.51 ns; the incremental routes overflowed and every net was routed again (FLW-0975)
detailed routing                               0 violations
ECO, legalized database                        setup +0.94 ns, hold +0.10 ns
=============================================  ===================================================

The ECO added 257 cells. Its legalization still moved 87 of them over
20 um, the farthest 110.5 um (hold buffers such as hold27164 and
u_ring_ctrl/hold27215), against 16 resized cells moved up to 156 um in
run t4. Timed after the legalization, its worst setup slack was +0.94 ns.
One antenna round inserted 17 diodes, and the tie mend rejoined one spare
tie net (spare_003_tie_3).

Sign-off
--------

The first whole run, ``signoff run signoff/zbp_top_a4.toml -j 6 --record``
(with the kit's extra rules left out), passed every check but levels::

  FAIL  levels       zbp_part_a4: build/signoff/zbp_part_a4/report.json says PASS, but changed since:
                     rtl/zbp_view_rx.sv, rtl/zbp_view_fifo.sv

The partition's bench reads the top's RTL, and the partition had been
signed off before the last change of the view FIFO. Both partitions were
signed off again (SIGNOFF PASS, every figure of runs r19 and r4), and the
top's whole run was repeated with the kit's extra rules.

The second whole run, ``signoff run signoff/zbp_top_a4.toml -j 8
--record``, with the kit's extra rules, signed the top off::

  PASS  drc          3 of 3 items passed, 3142 s
          note: black boxes, not checked inside: zbp_part_a4 (passed in build/signoff/zbp_part_a4/report.json)
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS zbp_top_a4: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal the first run's:

===========================================  ==================  ==================
Figure (sign-off, slow corner unless named)  Run t4              Run t5
===========================================  ==================  ==================
setup slack                                  -4.946 ns           +1.167 ns
hold slack                                   -0.666 ns           +0.076 ns
slew and capacitance                         fail (4.586 ns)     pass
clock pin slew, typical                      218.55 ps (fail)    70.4 ps
mean clock arrival, core_clk                 n/a                 4.646 ns (typical 2.968, fast 2.018)
clock skew (sign-off's figure)               n/a                 0.519 ns
power, sign-off's workload                   148.09 mW           147.38 mW
IR drop                                      0.181%              0.795% (limit 0.88%)
cell area of the top's own cells             n/a                 985,945 um2
wire length                                  n/a                 3.829 m
===========================================  ==================  ==================

IR drop's worst point moved from the south-east supply taps (t4) into
u_part3 at (5,196.5, 1,839.9) um; the cause of the difference was not
traced.

**Off-grid Metal1 pins.** Run t4's back-end deck reported 16,384
metal1_pin_Offgrid markers in the top cell, because that run could not take
the partition as clean and checked its inside. Each 512x64 SRAM of the kit
holds 256 Metal1 pin shapes with corners off the 5 nm grid, 1,024 corners
in all, and the derivative's partitions hold 16 such SRAMs, which gives
16,384. Run t5 takes the partition as clean from its report and reports no
marker.

Own checks
----------

On r4 and t5, with ``make ... PRODUCT=a4 TOP_THREADS=6 FLOW_THREADS=4``
(the thread counts of the build, since the stage stamps record them):

=============================  ======================================================================
Check                          Result
=============================  ======================================================================
check-floorplan-top-final      PASS
check-floorplan-part-final     PASS
check-scan-chains              PASS; 18,697 of 18,697 flops on 12 chains, 844 spare flops left out
check-spares                   PASS; 4,317 spares in 178 clusters, 10.18% of 42,388 functional cells, farthest cell 134.2 um
check-xprop                    PASS; 0 unknown of 3,381 control output samples; IDCODE 1b9c1a6b
check-clock-gating             PASS; 99.4% gated (zbp_part_a4 98.7%, zbp_top_a4 98.6%)
check-sram-enable              PASS; every enable proof, 20 SRAMs
check-power                    PASS; full load 184.2 mW, idle 1.8%, partial 55.4%
bist-netlist                   PASS; IDCODE 1b9c1a6b
flat-timing                    PASS; setup +0.798 ns (func and bist, slow), hold +0.024 ns (fast), in every mode
check-clock-tree               PASS; core_clk at the slow corner from 4.405 to 4.924 ns (0.519 ns of skew, against 5.1 and 0.7 ns)
check-clock-shares             FAIL; root mux and gate 0.505 ns (share 0.4), inside a partition 1.738 ns (share 1.6), the top's sinks and the partitions' means 0.519 ns of skew at the slow corner and 0.362 ns at the typical (share 0.30); the trunk (2.664 ns, share 2.9) and a partition's skew (0.221 ns) are within their shares
=============================  ======================================================================

Flat timing, the clock tree and the shares read the first whole run's
folder (a copy, ``FLAT_TOP_OUT=...``), whose figures the second run
repeats. Supply current density (``make check-current-density PRODUCT=a4``)
read the second run's folder and passed at 1.25 times full load, the worst
ratio to the technology LEF's limit being 0.296 on the top's VSS Metal1
rails. The IR maps (``make ir-maps PRODUCT=a4 IR_PART_RUN=r4
IR_TOP_RUN=t5``):

.. image:: zbp_top_a4_ir_t5.png

.. image:: zbp_part_a4_ir_r4.png
   :height: 400

One own check's target rebuilt stages by mistake: ``make
check-floorplan-top-final PRODUCT=a4`` without ``TOP_THREADS=6`` found the
stamps' thread count changed and began the top's flow again at synthesis,
while the first sign-off ran. It was stopped in global routing; the final
database and GDS were untouched, and the synthesized netlist that it wrote
again is identical to the run's. The placement, tree and global route were
then rebuilt at 6 threads, and their stamps came out equal to the run's, so
the stages agree with the final database again.
