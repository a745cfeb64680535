zbp_top run t19: release 1.4
============================

This run is the top's part of ``make signoff`` from a clean clone of commit
ad9d823, placed beside the project's checkout so that sign-off's lock check
compared the locked files, with its ``build/`` a link to an empty folder.
``make signoff`` started at 22:20, built the partition (run r16,
``zbp_part_r16.rst``) by 22:38, signed it off beside the top's flow, built
the top from synthesis through the ECO and its tie mend to GDS (8 threads)
by 00:06, signed it off, wrote the hand-off views and ran every own check,
with nothing done by hand in between. It ended by 01:14 with status 0.

Both levels give SIGNOFF PASS and every own check passes, flat timing,
the flat clock tree and the current density check included.

.. image:: zbp_top_routed.png
   :width: 600

The picture, written by ``flow/zbp_top/picture.py`` (the script of ``make
picture-top-routed``) from this run's final database, shows the 161 spare
clusters in green: in the ring channel between the ring SRAMs and in the
south band under the partitions. It is byte for byte the picture of run
t17, since the mend moves three pins within one cluster.

Changes from run t17
--------------------

Commit d14d3e0 adds the ECO's last step, the tie mend
(``flow/common/eco_tie_mend.tcl``, ``scripts/spef_parted.py``,
``doc/checks.rst``, Parted nets in the ECO's extraction). It extracts the
routed database as sign-off does, lists the nets whose pins lie apart in
the extracted network, and moves one load gate of a parted spare tie net
to the nearest other tie of its cluster; a second extraction must then be
whole, or the ECO stops. Every other input of the top's flow is t17's, and
every stage up to the mend gave t17's messages and counts.

ECO, routing and antennas
-------------------------

From the flow's logs::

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
  zbp_top: antenna round 1: repaired                 (11 nets after detailed routing)
  zbp_top: antenna round 1: routed
  zbp_top: antenna round 2: clean
  zbp_top: tie mend check 1: parted
  spef_parted: 1 of 43316 nets with pins apart in the RC network: spare_065_tie_3
  [INFO FLW-0825] spare_065_tie_3 parted: 3 inputs of spare_065_o21ai_1_0 moved to spare_065_tie_4, whose tie stands 9.00 um away
  [INFO DRT-0199]   Number of violations = 0.       (last iteration of the mend's routing)
  zbp_top: tie mend mend 1: mended
  spef_parted: 0 of 43316 nets with pins apart in the RC network
  zbp_top: tie mend check 2: whole

The ECO's timing figures are the flow's own, on its extraction. The mend
gave the messages of trial t18 (``zbp_top_t18.rst``), on the same net.

Hold and delay cells
--------------------

======================  =================  =================  =================  =================
Stage                   Run t12 (1.3)      Run t14            Run t19 (1.4)      Run r16 (part)
======================  =================  =================  =================  =================
Tree, hold buffers      1,638              730                730                483
Tree, delay buffers     597                662                662                3
Global routes, hold     204                172                172 (170 + 2)      3 (1 + 2)
Global routes, delay    54                 63                 63                 13
ECO, hold buffers       292                not run            63                 no ECO
ECO, delay cells        51, and 70         not run            1 ring chain       no ECO
                        synchronizer and                      buffer taken
                        view FIFO cells                       back; 37
                                                              synchronizer and
                                                              33 view FIFO
                                                              cells
======================  =================  =================  =================  =================

The hold counts are the RSZ-0032 lines of the tree and global route logs
and the ECO's; the delay counts are the balance's chain buffers, the last
FLW-0951 line ("delay buffers in all") of each stage. The flow repairs hold
in functional mode with scan_en free, so shift paths are repaired with the
functional ones; the counts are not split by mode. The tree's hold buffers
fell from 1,638 to 730 with the chains stitched by clock gate
(``doc/scan.rst``), and the ECO's from 292 to 63. The partition's counts
equal r14's and r15's.

Spares and decap
----------------

``make check-spares`` on this run's and r16's routed databases, run by
``make signoff``::

  check_spares: PASS zbp_part ratio              1092 spares (tie cells left out) for 20963 functional cells, 5.21%, at least 1.5%
  check_spares: PASS zbp_part contents           45 of 45 clusters hold inv, buf, nand2, nor2, a21oi, o21ai, xor2, mux2, sdfrbpq_1
  check_spares: PASS zbp_part clock gates        12 clusters hold a sg13g2_slgcp_1 (000, 004, 008, 012, 016, ...)
  check_spares: PASS zbp_part inputs             2511 inputs on nets driven only by a tie cell, 0 others
  check_spares: PASS zbp_part outputs            0 spare outputs connected
  check_spares: PASS zbp_part distance           134.8 um from wire8215 at (546.5, 901.5) to cluster 019, at most 150 um
  check_spares: zbp_part decap 9272 cells, 112525 um2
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

The counts by type are the check's, from the final databases. The mend
changed which tie cell holds three inputs of ``spare_065_o21ai_1_0``, not
the number of spares or tie inputs. The top's decap is 30,611
``sg13g2_decap_8`` and 2,947 ``sg13g2_decap_4`` (1,139 pF,
``doc/plan.rst``, Decoupling capacitance), as in t17.

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 6 --record``, started by ``make
signoff`` once the partition's sign-off had ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  placement    3 of 3 items passed, 36 s
  PASS  bench        17 of 17 items passed, 37 s
  PASS  antenna      1 of 1 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 125 s
  PASS  crossings    11 of 11 items passed, 143 s
  PASS  grid         7 of 7 items passed, 162 s
  PASS  coverage     3 of 3 items passed, 198 s
  PASS  parasitics   3 of 3 items passed, 260 s
  PASS  electrical   28 of 28 items passed, 261 s
  PASS  corners      15 of 15 items passed, 263 s
  PASS  slack        60 of 60 items passed, 263 s
  PASS  macros       11 of 11 items passed, 484 s
  PASS  constrained  26 of 26 items passed, 547 s
  PASS  clocks       27 of 27 items passed, 547 s
  PASS  sdc          31 of 31 items passed, 548 s
  PASS  exceptions   3 of 3 items passed, 548 s
  PASS  gatesim      24 of 24 items passed, 704 s
  PASS  power        5 of 5 items passed, 712 s
  PASS  routing      6 of 6 items passed, 806 s
  PASS  ir           2 of 2 items passed, 966 s
  PASS  lvs          11 of 11 items passed, 1091 s
  PASS  rtl          7 of 7 items passed, 1157 s
  PASS  mutants      2 of 2 items passed, 1418 s
  PASS  drc          3 of 3 items passed, 2555 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... synth_cells=27858 die_area_um2=1.3712e+07 core_area_um2=1.2765e+07 cell_area_um2=9.6401e+05 wire_length_um=3.5e+06 power_mw=118.49 period_ns=11.76 setup_slack_ns=0.66837 hold_slack_ns=0.084381 timed_endpoints=65190 exceptions=25 excepted_endpoints=6718 ...
  SIGNOFF PASS zbp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================  ==================================  ==================================
Figure                 Run t12 (release 1.3)               Run t19 (release 1.4)
=====================  ==================================  ==================================
Setup, slow            +0.726 ns (func and bist)           +0.668 ns (func and bist)
Hold                   +0.054 ns                           +0.084 ns
Port skew, slow        core_clk 0.137 ns, view_clk 0.087   core_clk 0.117 ns, view_clk 0.087
Clock slew (typical)   116 ps                              89 ps
IR drop                VSS 0.566%, VDD 0.601%              VSS 0.565%, VDD 0.601%
Power (sign-off)       118.66 mW                           118.49 mW
Cell area, wire        914,980 um2, 3.320 m                964,010 um2, 3.500 m
DRC, LVS               pass, pass                          pass, pass
Parasitics             pass                                pass
=====================  ==================================  ==================================

Setup and hold meet the release targets of +0.5 and +0.025 ns. The worst
setup path runs from ``u_view_fifo/rd_gray[3]`` to
``u_view_fifo/fifo_data[1]``, the worst hold path from
``u_tap/ir_shift[3]`` to ``u_tap/ir[3]``. The cell area takes in the 5,073
spares and leaves out decap and fill. The IR map of the VDD grid is
``zbp_top_ir_t19.png`` (``make ir-maps``), worst drop 0.601% at
(4755.6, 1712.5) um over ``u_part3``, red at the share of 1.1%; the
partition's, ``zbp_part_ir_r16.png``, reads 0.072%.

Own checks
----------

``make signoff`` built all 28 views, and its own checks gave::

  views: 28 views written
  mode corner  setup WNS  setup TNS  hold WNS  hold TNS
  func slow    0.446      0.000      0.154     0.000
  func fast    4.101      0.000      0.010     0.000
  shift slow   3.158      0.000      0.154     0.000
  shift fast   4.054      0.000      0.010     0.000
  bist slow    0.446      0.000      0.154     0.000
  bist fast    4.101      0.000      0.010     0.000
  flat_timing: PASS
  mode corner  clock     sinks  min    max    mean   skew   result
  func slow    core_clk  15366  4.360  4.726  4.542  0.365  PASS
  func typ     core_clk  15366  2.764  3.010  2.882  0.246  PASS
  func fast    core_clk  15366  1.871  2.050  1.948  0.179  PASS
  shift slow   tck       16054  4.345  4.821  4.532  0.476  no limit
  limits on core_clk in func: insertion 5.1 ns, skew 0.7 ns
  clock_tree: PASS
  check_xprop: PASS
  check_clock_gating: figure clock_gating 99.4% (zbp_part 98.6%, zbp_top 98.6%), limit 90% at every level
  check_clock_gating: PASS
  check_sram_enable: PASS
  check_power: full     cells   73.132 mW, SRAM   70.330 mW, window 340.18 to 1881.57 us
  check_power: idle     cells    1.542 mW, SRAM    0.027 mW, window 146.27 to 169.79 us
  check_power: partial  cells   46.428 mW, SRAM   35.008 mW, window 219.97 to 268.12 us
  check_power: figure power_idle 2.1% of full-load cell power, limit 15%
  check_power: figure power_partial 56.8% of full-load cell and SRAM power, limit 60%
  check_power: PASS
  check_current_density: zbp_part VDD Metal1     169023 segments, worst 0.0722 mA, limit 0.2600 mA, ratio 0.278, 0.26 um wide, (747.58, 408.24) to (747.69, 408.75), on cell, wire
  check_current_density: zbp_top VSS Metal1     530005 segments, worst 0.0675 mA, limit 0.2600 mA, ratio 0.260, 0.26 um wide, (5094.04, 604.80) to (5094.05, 604.53), on cell, wire
  check_current_density: zbp_top VDD TopMetal1   10966 segments, worst 4.9842 mA, limit 33.0000 mA, ratio 0.151, 2.20 um wide, (1733.47, 1712.49) to (1733.47, 1719.70), on u_part0 (zbp_part)
  check_current_density: PASS
  check_spares: PASS
  checks: all passed
  check_scan_chains: zbp_part: PASS
  check_scan_chains: zbp_top: PASS                  (16,020 flops on 12 chains, every chain shifts on the routed netlist)
  check_floorplan: PASS
  check_floorplan_top: PASS
  signoff-checks: all passed

The flat timing and clock tree checks read both levels' sign-off netlists
and parasitics, four copies of the partition, and leave out the 682 spare
flop clock pins by name. The worst flat hold, +0.010 ns at the fast
corner, runs from ``u_part2/u_io.psum0[17]`` to
``u_img_add/g_part[2].held0[17]``, inside the 25 ps that a level's own hold
margin leaves for the flat reading (release 1.3: +0.016 ns). Flat
insertion of core_clk stays within 5.1 ns and its skew within 0.7 ns at
every corner (release 1.3: 4.221 to 4.638 ns and 0.417 ns at the slow
corner); the partitions' sinks lie between 4.482 and 4.715 ns at the slow
corner. The current density lines above are the worst of each level; the
check prints each layer's and via layer's worst, all under their limits.

Power (typical corner, extracted wires, the bench's workload, with the
spares' and decap's leakage counted): full load 143.46 mW (73.13 mW of
cells, 70.33 mW of SRAM) against release 1.4's bar of 149.83 mW, idle 2.1%
of full-load cell power against 4%, partial load 56.8% (81.44 of 143.46 mW)
against 57%. The breakdown by level, kind, unit and run is
``zbp_top_t19_power.rst``, written by ``make power``
(``scripts/power_table.py``) in this run; it differs from t17's by at most
0.001 mW in a line.

Current density at 1.5634 times sign-off's currents (1.25 times full load,
``doc/checks.rst``) stays under every layer's limit; the worst ratio of
each level is a cell's Metal1 supply pin, 0.278 in the partition and 0.260
in the top, and the top's grid above Metal1 reaches 0.151 at most.

Release sign-off
----------------

``signoff run signoff/zbp_top.toml -j 4 --release --out <own folder>``, in
the same clone, started at 00:52 once the ``--record`` run above had
ended, beside the own checks of ``make signoff``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  equiv        6 of 6 items passed, 126 s
  PASS  crossings    11 of 11 items passed, 160 s
  PASS  placement    3 of 3 items passed, 187 s
  PASS  antenna      1 of 1 items passed, 203 s
  PASS  bench        17 of 17 items passed, 215 s
  PASS  coverage     3 of 3 items passed, 230 s
  PASS  grid         7 of 7 items passed, 278 s
  PASS  parasitics   3 of 3 items passed, 751 s
  PASS  electrical   28 of 28 items passed, 756 s
  PASS  slack        60 of 60 items passed, 764 s
  PASS  corners      15 of 15 items passed, 786 s
  PASS  routing      6 of 6 items passed, 936 s
  PASS  lvs          11 of 11 items passed, 1233 s
  PASS  macros       11 of 11 items passed, 1287 s
  PASS  power        5 of 5 items passed, 1312 s
  PASS  constrained  26 of 26 items passed, 1364 s
  PASS  clocks       27 of 27 items passed, 1364 s
  PASS  exceptions   3 of 3 items passed, 1364 s
  PASS  sdc          31 of 31 items passed, 1364 s
  PASS  gatesim      24 of 24 items passed, 1448 s
  PASS  ir           2 of 2 items passed, 1475 s
  PASS  drc          3 of 3 items passed, 1592 s
  PASS  rtl          7 of 7 items passed, 1598 s
  PASS  mutants      2 of 2 items passed, 1850 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS zbp_top: 31 passed; not applicable: frozen, rebuilt, faults

The mutants group passes with the six survivors that ``doc/checks.rst``
(Mutants) lists with the reason no port shows them (top numbers 0, 18, 26,
93, 99 and 106). The partition's ``--release`` run passed with 30 checks
(``zbp_part_r16.rst``).

``make bist-netlist`` in the same clone, on this run's routed netlists and
partition r16's, passes: BIST through the TAP on good SRAMs, with the ring
SRAMs faulted, and with one SRAM in every partition faulted::

  bist_netlist: 4 partitions with 3 SRAMs each, 4 ring SRAMs, 16 SRAMs in all
  bist_netlist: good MBIST 02 02 02 02, STATUS f480 f480 f480 f580 f400
  bist_netlist: ring MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: part MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: PASS

Not run or open
---------------

- The plan's split of the flat clock budget is missed at the slow corner:
  the partition's mean clock arrival is 1.474 ns (run r16) against its
  1.4 ns share, and the top's own sinks spread over 0.363 ns against its
  0.30 ns share, while the flat totals meet 5.1 and 0.7 ns
  (``signoff/pending``, clock_shares; ``doc/plan.rst``).
- The locked IR drop shares stay open in ``signoff/pending`` (ir_shares):
  the limits that sign-off applies misstate the requirement's 2% at 1.25
  times full load; both levels' drops (0.072% and 0.601% at sign-off's
  power) meet the requirement either way (``doc/plan.rst``, IR drop).
