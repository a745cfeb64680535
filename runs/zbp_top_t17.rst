zbp_top run t17: release 1.4, not signed off
============================================

This run is the top's part of ``make signoff`` from a clean clone of commit
b685f31, placed beside the project's checkout so that sign-off's lock check
compared the locked files, with its ``build/`` a link to an empty folder.
``make signoff`` started at 17:10, built the partition (run r15,
``zbp_part_r15.rst``) by 17:32, signed it off beside the top's flow, built
the top from synthesis through the ECO to GDS (8 threads) by 18:52, signed
it off, wrote the hand-off views and ran every own check, with nothing done
by hand in between. It ended at 20:13 with status 2.

Sign-off of the top FAILS on one check, parasitics: the extraction of one
spare cluster's tie net, ``spare_065_tie_3``, leaves its tie cell's branch
apart from the eight spare inputs it drives. Every other sign-off check
passes. The own checks flat timing and clock tree refuse the same net
(partially annotated driver), and the power and current density checks
stopped on a fault of the power check itself, since fixed (below).

.. image:: zbp_top_routed.png
   :width: 600

The picture, written by ``make picture-top-routed`` from this run's final
database, shows the 161 spare clusters in green: in the ring channel between
the ring SRAMs and in the south band under the partitions.

Changes from runs t14 to t16
----------------------------

- Commit 6c47a21 removes every decap cell that covers or touches a logic
  cell's site (run t14 stopped in detailed routing on decap placed over
  logic).
- Commit 41db1a2 mends hold endpoints that the ECO's repair leaves under
  its margin with a delay cell each, where setup has 1.5 ns of room (trial
  t16). In this run the repair left none, so no cell was added.
- Commit b685f31 adds diodes on the ECO's global routes before its detailed
  routing, as the global routing stage does, and runs each later antenna
  round as a repair session followed by a routing session of its own.
  Trial runs t15 and t16 had stopped in the rounds on DRT-0297 and
  DRT-0106. The cause of those two router errors was not traced: a probe on
  the kit's gcd design, with diodes forced by a lowered antenna ratio and
  cells removed as in the ECO, routed clean in every arrangement tried.

ECO, routing and antennas
-------------------------

::

  [INFO FLW-0932] 161 spare clusters of 5073 cells, every cell and open row within 125 um of a cluster's centre
  [INFO FLW-0942] 12087 decap cells over or beside logic removed, 33578 kept
  [INFO FLW-0803] 1 chain buffers taken back from the ring SRAMs' clocks
  [INFO FLW-0805] 37 synchronizer inputs delayed
  [INFO FLW-0813] 33 view FIFO output register inputs delayed
  [INFO RSZ-0032] Inserted 63 hold buffers.
  [INFO FLW-0987] 0 hold mend cells, 0 endpoints left without setup room
  worst slack min 0.10
  worst slack max 0.71
  [INFO FLW-0942] 20 decap cells over or beside logic removed, 33558 kept
  [INFO FLW-0968] 223 cells added; 43093 signal nets to route again
  [INFO GRT-0012] Found 22 antenna violations.      (on the ECO's global routes)
  [INFO GRT-0012] Found 0 antenna violations.       (after the diodes)
  zbp_top: antenna round 1: repaired                 (11 nets after detailed routing, 14 diodes)
  zbp_top: antenna round 1: routed                   (0 routing violations)
  zbp_top: antenna round 2: clean

The ECO's timing figures are the flow's own, on its extraction. A trial of
the same commit's ECO in the project's checkout (on a build of the same
content) gave the same messages and counts before this run reached its
ECO.

Hold and delay cells
--------------------

======================  =================  =================  =================
Stage                   Run t12 (1.3)      Run t14            Run t17 (1.4)
======================  =================  =================  =================
Tree, hold buffers      1,638              730                730
Tree, delay buffers     597                662                662
Global routes, hold     204                172                172
Global routes, delay    54                 63                 n/a
ECO, hold buffers       292                not run            63
ECO, delay cells        51, and 70         not run            1 ring chain buffer
                        synchronizer and                      taken back; 37
                        view FIFO cells                       synchronizer and 33
                                                              view FIFO cells
======================  =================  =================  =================

The flow repairs hold in functional mode with scan_en free, so shift paths
are repaired with the functional ones; the counts are not split by mode.
The tree's hold buffers fell from 1,638 to 730 with the chains stitched by
clock gate (commit c6645e3's follow-up, ``doc/scan.rst``), and the ECO's
from 292 to 63. The global-route delay count of t17 was not read from the
log (n/a).

Spares and decap
----------------

``make check-spares`` on this run's and r15's routed databases::

  check_spares: PASS zbp_top  ratio              3905 spares (tie cells left out) for 41889 functional cells, 9.32%, at least 1.5%
  check_spares: PASS zbp_top  contents           161 of 161 clusters hold inv, buf, nand2, nor2, a21oi, o21ai, xor2, mux2, sdfrbpq_1
  check_spares: PASS zbp_top  clock gates        41 clusters hold a sg13g2_slgcp_1 (000, 004, 008, 012, 016, ...)
  check_spares: PASS zbp_top  inputs             8978 inputs on nets driven only by a tie cell, 0 others
  check_spares: PASS zbp_top  outputs            0 spare outputs connected
  check_spares: PASS zbp_top  distance           133.7 um from u_ring1/u_macro_3821 at (1647.8, 954.5) to cluster 026, at most 150 um
  check_spares: zbp_top  decap 33558 cells, 410172 um2
  check_spares: design spares 8273 (zbp_top 3905, 4 x zbp_part 1092), 10749 with their tie cells
  check_spares: PASS

=====================  ========  ========  =========================================
Spare cell             zbp_part  zbp_top   Note
=====================  ========  ========  =========================================
sg13g2_inv_1           90        322       2 a cluster
sg13g2_inv_4           45        161
sg13g2_buf_2           90        322
sg13g2_buf_8           45        161
sg13g2_nand2_1         135       483
sg13g2_nor2_1          135       483
sg13g2_nand3_1         45        161
sg13g2_a21oi_1         90        322
sg13g2_o21ai_1         90        322
sg13g2_xor2_1          90        322
sg13g2_xnor2_1         45        161
sg13g2_mux2_1          90        322
sg13g2_sdfrbpq_1       90        322
sg13g2_slgcp_1         12        41        every fourth cluster
sg13g2_tielo           327       1,168
Clusters               45        161
Spares without ties    1,092     3,905     5.21% of 20,963 and 9.32% of 41,889 cells
Farthest cell          134.8 um  133.7 um  to the nearest cluster, at most 150 um
=====================  ========  ========  =========================================

The top's decap is 30,611 ``sg13g2_decap_8`` and 2,947 ``sg13g2_decap_4``
(1,139 pF, ``doc/plan.rst``, Decoupling capacitance), counted on the final
database.

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 6 --record``, started by ``make
signoff`` once the partition's sign-off had ended::

  PASS  lock         3 of 3 items passed, 0 s
  FAIL  parasitics   0 of 3 items passed, 257 s
        fail slow_1p08V_125C: 1 of 43316 loaded nets have no or partial parasitics (unrouted or open?): spare_065_tie_3
        fail typ_1p20V_25C: 1 of 43316 loaded nets have no or partial parasitics (unrouted or open?): spare_065_tie_3
        fail fast_1p32V_m40C: 1 of 43316 loaded nets have no or partial parasitics (unrouted or open?): spare_065_tie_3
  PASS  slack        60 of 60 items passed, 260 s
  PASS  routing      6 of 6 items passed, 799 s
  PASS  ir           2 of 2 items passed, 954 s
  PASS  lvs          11 of 11 items passed, 1116 s
  PASS  mutants      2 of 2 items passed, 1899 s
  PASS  drc          3 of 3 items passed, 2500 s
  figures: ... cell_area_um2=9.6401e+05 wire_length_um=3.5e+06 power_mw=118.49 period_ns=11.76 setup_slack_ns=0.66891 hold_slack_ns=0.087172 ...
  SIGNOFF FAIL zbp_top (not signed off): 29 passed; failed: parasitics; not applicable: frozen, rebuilt, faults, record

=====================  ==================================  ==================================
Figure                 Run t12 (release 1.3)               Run t17 (release 1.4)
=====================  ==================================  ==================================
Setup, slow            +0.726 ns (func and bist)           +0.669 ns (func)
Hold                   +0.054 ns                           +0.087 ns
Port skew, slow        core_clk 0.137 ns, view_clk 0.087   core_clk 0.117 ns, view_clk 0.087
Clock slew (typical)   116 ps                              89 ps
IR drop                VSS 0.566%, VDD 0.601%              VSS 0.565%, VDD 0.601%
Power (sign-off)       118.66 mW                           118.49 mW
Cell area, wire        914,980 um2, 3.320 m                964,010 um2, 3.500 m
DRC, LVS               pass, pass                          pass, pass
Parasitics             pass                                FAIL, one spare tie net
=====================  ==================================  ==================================

Setup and hold meet the release targets of +0.5 and +0.025 ns. The worst
setup path runs from ``u_view_fifo/rd_gray[3]`` to
``u_view_fifo/fifo_data[1]``. The cell area takes in the 5,073 spares and
leaves out decap and fill.

The failing net
~~~~~~~~~~~~~~~

``spare_065_tie_3`` joins ``spare_065_tielo_3/L_LO`` to eight inputs of
three spare gates of cluster 065. Sign-off's routing check finds no open
net and its LVS passes, so the wire is whole. In the extracted network the
tie's Metal2 branch ends at the point (2996.16, 678.72) um where four other
Metal2 pieces and a Via1 of the net meet, and is not joined there: the SPEF
gives the tie's pin a resistor to one node and no path on to the other
pins. The router wrote the net as separate pieces, two of which start at
that point. Three probes, read with a small script that checks each SPEF
net's pins for one connected network (it finds this net alone in sign-off's
SPEF):

- The same extraction of the route stage's database (``5_2_drt.odb``,
  before the ECO) and of the ECO's databases shows the same single net, so
  the ECO did not cause it.
- ``odb::orderWires`` on the net rebuilt it as two trees that still part at
  that point.
- The net routed again alone, and again under a wider-spacing rule, came
  back in the same shape and with the same break.

The fix is not in this run. Commit d14d3e0 adds it to the ECO as its
last step: it extracts the routed database as sign-off does, lists the
parted nets (``scripts/spef_parted.py``) and moves one load gate of a
parted spare tie net to the nearest other tie of its cluster. Trial run t18
(``zbp_top_t18.rst``) ran it on this ECO's database: the second extraction
was whole, and sign-off's parasitics, slack, routing and electrical checks
passed; the rest of sign-off was not run on it.

Own checks
----------

``make signoff`` built all 28 views, and its own checks gave::

  views: 28 views written
  flat_timing: FAIL func slow: 1 partially unannotated drivers in the SPEF files (spare_065_tielo_3/L_LO)
  clock_tree: FAIL func slow: 1 partially unannotated drivers in the SPEF files (spare_065_tielo_3/L_LO)
  check_xprop: PASS
  check_clock_gating: figure clock_gating 99.4% (zbp_part 98.6%, zbp_top 98.6%), limit 90% at every level
  check_clock_gating: PASS
  power: cannot judge: logic of zbp_top full zbp_power_tb/bench/dut is 3.2421 mW, but report_power's Combinational group is 3.22 mW
  check_sram_enable: PASS
  check_spares: PASS
  checks: FAIL in check-power check-current-density
  check_scan_chains: zbp_part: PASS
  check_scan_chains: zbp_top: PASS                  (12 chains, every chain shifts on the routed netlist)
  check_floorplan: PASS
  check_floorplan_top: PASS
  signoff-checks: FAIL in flat-timing check-clock-tree checks

Flat timing and the clock tree check refuse a driver whose net is only
partly annotated, every mode and corner, so neither gave a figure; they
stand failed with the net. The power check's fault was its own: report_power's
groups leave out cells without pins, and the check counted the top's decap
(0.025 mW of leakage) into the logic it held against the Combinational
group. Commit ef5a1c9 holds the groups against the kinds without the decap
and fill units, which the totals still count.

``make check-power`` and ``make check-current-density`` were then run again
in the same clone, on this run's results, with commit ef5a1c9's power
check; nothing else was rebuilt, since the checks' other inputs had not
changed::

  check_power: full     cells   73.131 mW, SRAM   70.330 mW, window 340.18 to 1881.57 us
  check_power: idle     cells    1.542 mW, SRAM    0.027 mW, window 146.27 to 169.79 us
  check_power: partial  cells   46.428 mW, SRAM   35.008 mW, window 219.97 to 268.12 us
  check_power: figure power_idle 2.1% of full-load cell power, limit 15%
  check_power: figure power_partial 56.8% of full-load cell and SRAM power, limit 60%
  check_power: PASS
  check_current_density: zbp_part VDD Metal1     169023 segments, worst 0.0722 mA, limit 0.2600 mA, ratio 0.278, 0.26 um wide, (747.58, 408.24) to (747.69, 408.75), on cell, wire
  check_current_density: zbp_top VSS Metal1     530005 segments, worst 0.0675 mA, limit 0.2600 mA, ratio 0.260, 0.26 um wide, (5094.04, 604.80) to (5094.05, 604.53), on cell, wire
  check_current_density: zbp_top VDD TopMetal1   10966 segments, worst 4.9842 mA, limit 33.0000 mA, ratio 0.151, 2.20 um wide, (1733.47, 1712.49) to (1733.47, 1719.70), on u_part0 (zbp_part)
  check_current_density: PASS

Power (typical corner, extracted wires, the bench's workload, with the
spares' and decap's leakage counted): full load 143.46 mW (73.13 mW of
cells, 70.33 mW of SRAM) against release 1.4's bar of 149.83 mW, idle 2.1%
of full-load cell power against 4%, partial load 56.8% (81.44 of 143.46 mW)
against 57%. The breakdown by level, kind, unit and run is
``zbp_top_t17_power.rst``, written by ``make power``
(``scripts/power_table.py``) in this run; in it the top's decap draws
0.025 mW and its spares 0.001 mW at full load, and the four partitions'
decap 0.028 mW and spares 0.001 mW.

Current density at 1.5634 times sign-off's currents (1.25 times full load,
``doc/checks.rst``) stays under every layer's limit; the worst ratio of
each level is a cell's Metal1 supply pin, 0.278 in the partition and 0.260
in the top, and the top's grid above Metal1 reaches 0.151 at most.

Release sign-off
----------------

``signoff run signoff/zbp_top.toml -j 4 --release``, with an output folder
of its own, in the same clone, started at 20:47 once the ``--record`` run
above had ended, beside the reruns of the power checks::

  PASS  lock         3 of 3 items passed, 0 s
  FAIL  parasitics   0 of 3 items passed, 527 s
        fail slow_1p08V_125C: 1 of 43316 loaded nets have no or partial parasitics (unrouted or open?): spare_065_tie_3
  PASS  drc          3 of 3 items passed, 1588 s
  PASS  mutants      2 of 2 items passed, 1735 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF FAIL zbp_top (not signed off): 30 passed; failed: parasitics; not applicable: frozen, rebuilt, faults

The partition's ``--release`` run passed with 30 checks
(``zbp_part_r15.rst``).

``make bist-netlist`` in the same clone, on this run's routed netlists and
partition r15's, passes: BIST through the TAP on good SRAMs, with the ring
SRAMs faulted, and with one SRAM in every partition faulted::

  bist_netlist: good MBIST 02 02 02 02, STATUS f480 f480 f480 f580 f400
  bist_netlist: ring MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: part MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: PASS

Not run or open
---------------

- Sign-off's parasitics item, and with it the top's SIGNOFF PASS, for the
  net ``spare_065_tie_3`` (above); ``signoff/pending`` lists it.
- Flat timing and the flat clock tree check gave no figure on this run.
- The image and view rows of the clock table in the integration notes were
  not measured again; sign-off's port skews of this run are there
  (``doc/integration.rst``, Clocks, Run t17).
- The global-route delay cell count of this run was not read.
