zbp_top run t20: first trials of release 1.5's metal-only revision
==================================================================

This run rebuilt release 1.4 in the project's own checkout (build/ a link
to an empty folder, commit e227b09 plus the locked IR limits, which no flow
stage reads) and tried the release 1.5 ECO on a copy of its routed top. It
decided the ECO's routing settings and found one fault in the revised
bench's setup, both fixed before release 1.5's ``make signoff`` (run t21,
``zbp_top_t21.rst``). The partition of the same build is run r17
(``zbp_part_r17.rst``).

Rebuilt base
------------

``python3 scripts/layout_figures.py`` on the rebuilt top's
``6_final.def`` gives 41,889 logic cells, 5,073 spare and tie cells, 8
macros and 3,499,986 um of signal wire (Metal2 741,963, Metal3 1,312,047,
Metal4 603,275, Metal5 842,670 and TopMetal1 31 um). Run t19 recorded
41,889 functional cells, 161 spare clusters of 5,073 cells and a wire
length of 3.49999e6 um (``runs/signoff.csv``), so the rebuild gives release
1.4's layout by these figures. The figures with the DEF's digest are
committed as ``runs/zbp_top_base_figures.txt`` (``make
base-figures-update``), and ``make base-figures`` compares every later
rebuild with them.

Connection list and proof
-------------------------

``make eco-patched`` applied ``eco/connections.txt`` to a copy of the
base::

  [INFO FLW-1111] line 11: use spare_050_mux2_1_1/A0 from spare_050_tie_5 to cfg_wr_ready
  [INFO FLW-1111] line 12: use spare_050_mux2_1_1/A1 from spare_050_tie_5 to u_cfg/_195_
  [INFO FLW-1111] line 13: use spare_050_mux2_1_1/S from spare_050_tie_5 to u_cfg/_193_
  [INFO FLW-1107] created net eco_cfg_wr_ready
  [INFO FLW-1111] line 14: use spare_050_mux2_1_1/X from nothing to eco_cfg_wr_ready
  [INFO FLW-1111] line 15: move u_pkt_parse/_105_/A1 from cfg_wr_ready to eco_cfg_wr_ready
  [INFO FLW-1111] line 20: move u_tap/_234_/A1 from u_tap/dr\[29\] to u_tap/dr\[30\]
  [INFO FLW-1111] line 21: move u_tap/_223_/B_N from u_tap/dr\[30\] to u_tap/dr\[29\]
  [INFO FLW-1111] line 22: move u_tap/dr\[28\]$_DFF_PN0_/D from u_tap/_023_ to u_tap/_024_
  [INFO FLW-1111] line 23: move u_tap/dr\[29\]$_DFF_PN0_/D from u_tap/_024_ to u_tap/_023_
  [INFO FLW-1113] 1 spares used, 9 nets touched

Sign-off's equiv and rtl then passed on the patched database (22 s and
159 s). On a list without the four IDCODE moves, equiv failed as it
should::

  FAIL  equiv        5 of 6 items passed, 21 s
          fail registers: 2 of 7553 registers' next states differ from the synthesised netlist: u_tap.dr[28], u_tap.dr[29]

Routing
-------

The first trial limited the detailed router to Metal2 to Metal5. It
reported 399 violations after its first pass on the unchanged wires,
cleared them in four passes and changed the wires of 165 nets. TopMetal1's
signal wire fell from 31 to 21 um: the three short TopMetal1 jumps of the
view FIFO's entry clocks (``clknet_0_u_view_fifo/g_entry[13].clk_entry``,
``[5]`` and ``u_view_fifo/g_entry[2].clk_entry``) lay outside the allowed
layers, and one of those nets was routed again without its jump. That
breaks the frozen table's TopMetal1 layer. The second trial keeps the
flow's full layer range in the detailed router, while the incremental
global route still gives the touched nets guides on Metal2 to Metal5 only::

  [INFO DRT-0199]   Number of violations = 399.
  [INFO DRT-0199]   Number of violations = 395.
  [INFO DRT-0199]   Number of violations = 395.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length on LAYER TopMetal1 = 31 um.
  [INFO FLW-1124] 155 nets with changed wires, listed in 6_0_rerouted.txt

.. image:: zbp_top_t20_eco.png
   :width: 100%

The picture (``flow/zbp_top/eco_picture.py`` on the second trial's final
database, the window x 2,060 to 2,700 um and y 600 to 790 um of the south
band) marks the ECO's cells in red: the parser's take gate on the left, the
spare mux beside ``zbp_cfg``'s gates in the middle and the TAP's capture
gates and flops on the right. The listed nets are blue and the other
rerouted nets teal.

No antenna violation was found after the global route or the detailed
route, so no jumper was needed. The 399 violations appear on the first
pass whenever the router starts a new session on the routed top, and
release 1.4's tie mend saw 504 in the same way (``5_2_eco_mend_mend_1.log``);
their cause was not traced. Clearing them reroutes nets beside the
violations, 128 of them clock nets of the top's gated branches. This is the
ECO's main weakness: it changes 146 nets besides the nine that the list
touches, all below TopMetal1.

Sign-off
--------

``signoff run signoff/zbp_top_eco.toml -j 6 --record`` on the second
trial's database::

  PASS  structure    7 of 7 items passed, 35 s
  PASS  antenna      1 of 1 items passed, 80 s
  ERROR coverage     1 of 2 items passed, 112 s
  FAIL  bench        16 of 17 items passed, 120 s
          fail run/test=config: BENCH FAIL config: 1 errors, after: ERROR at 309786000: STATUS: expected 0000 under mask 000f, got f122
  PASS  equiv        6 of 6 items passed, 166 s
  PASS  slack        60 of 60 items passed, 198 s
  PASS  frozen       10 of 10 items passed, 223 s
  ERROR mutants      0 of 1 items passed, 560 s
  FAIL  gatesim      22 of 24 items passed, 728 s
  PASS  ir           2 of 2 items passed, 831 s
  PASS  routing      6 of 6 items passed, 852 s
  PASS  rtl          7 of 7 items passed, 974 s
  PASS  lvs          11 of 11 items passed, 1161 s

The frozen group::

  pass base_layers: 0 changes
  pass clock_tree: 0 changes
  pass layer/TopMetal1: 0 changes
  pass layer/TopMetal2: 0 changes
  pass layer/TopVia1: 0 changes
  pass layer/TopVia2: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=145

The bench, coverage, mutants and gatesim failures had one cause. Sign-off
runs the bench from the project's root, where the bench read
``tests/cases/config.hex`` of release 1.4 and not the patched tree's. The
revised bench now takes its case folder from ``+cases``, which
``designs/zbp_top_eco.json`` sets to ``build/eco/tests/cases``. With that,
design, bench (17 of 17) and coverage passed, and mutants passed on the
revised RTL (survivors 93 and 106 among those it listed).
DRC passed after 2,685 s. The verdict was SIGNOFF FAIL, with 27 checks passing and the four bench checks failing for the reason above; setup +0.669 ns, hold +0.084 ns and IR drop 0.601% (within the new 0.88%).

Timing of the new ready
-----------------------

``flow/zbp_top/eco_timing.tcl`` (``make eco-timing``) times the paths
through each net of the list at the slow corner on the flow's extraction.
The worst setup path through the new ready runs from the parser's address
register through ``u_cfg/_331_``, the spare mux and the parser's take gate
to ``u_ring_ctrl/ring_empty``::

  u_cfg/_331_/Y (sg13g2_nor2_1)             0.103    6.539 ^
  spare_050_mux2_1_1/X (sg13g2_mux2_1)      0.367    6.905 ^   0.043 pF, slew 0.285 ns
  u_pkt_parse/_105_/Y (sg13g2_o21ai_1)      0.189    7.094 v
  slack (MET)                               4.450

============================  ==================  ==================
Worst path through            Release 1.4 (ns)    Run t20 (ns)
============================  ==================  ==================
cfg_wr_ready, setup           +4.155              +4.450
eco_cfg_wr_ready, setup       n/a                 +4.450
u_cfg/_193_, setup and hold   +6.252, +0.621      +5.057, +0.672
u_cfg/_195_, setup and hold   +6.523, +0.938      +5.353, +0.994
u_tap/_023_, hold             +0.683              +0.689
u_tap/_024_, hold             +0.633              +0.613
============================  ==================  ==================

The ready term is far from the top's worst setup path, whose slack is
sign-off's +0.668 ns in release 1.4.
