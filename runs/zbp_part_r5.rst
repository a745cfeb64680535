zbp_part run r5: routed partition for the top's first views
===========================================================

This run is the routed partition that the top's views come from. It was
made in ``build/`` by ``make abstract-part`` with 6 threads, from the
placement of r4 (the SRAM views at half their pin limits) and with 10% of
Metal4 and Metal5 reserved in global routing after the tree. The whole
sign-off was run on it twice, the second time with ``--record``.

.. image:: zbp_part_routed.png
   :width: 250

The picture (``make picture-part``) shows the SRAM strips in the north half,
the TopMetal1 straps, and the signal wiring, with Metal5 (purple) crossing
the strips.

Flow
----

=====================  ===========  ========================================================
Stage                  Time         Result
=====================  ===========  ========================================================
Placement (r4)         4 min        1,343 repeaters in 468 nets to the SRAM pins, WNS +0.42 ns
Clock tree and repair  1 min        549 tree buffers and 133 dummy loads, 6 roots cloned,
                                    467 hold buffers
Global routing         4 min        no overflow, 17.1% usage, 97 buffers, 4 hold buffers,
                                    74 diodes, 17 jumpers
Detailed routing       30 min       0 violations, after 7 more diodes and a reroute
Final and GDS          1.5 min      extraction, reports and the GDS with the SRAMs merged
Views                  1 min        zbp_part.lef, zbp_part_slow.lib, _typ.lib, _fast.lib
=====================  ===========  ========================================================

Sign-off
--------

``signoff run signoff/zbp_part.toml -j 6`` failed only on the missing
record, with gatesim and rtl open on the rows of ``signoff/pending``, whose
causes lie outside the flow. The run with ``--record`` (25 minutes) wrote
``runs/signoff.csv`` and ended::

  SIGNOFF OPEN zbp_part (not signed off): 26 passed; open: gatesim, rtl;
  not applicable: frozen, rebuilt, levels, goals, faults, record

Every other check passed, DRC and LVS with the kit's decks included::

  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed

===============================  ===================  ============================================
Figure                           r5                   Note
===============================  ===================  ============================================
Setup slack                      +0.94 ns             scan_out[0] at the slow corner, func
Hold slack                       +0.051 ns            func and bist at the fast corner
Clock latency                    1.39 ns              registers' mean at the slow corner
Clock skew                       0.44 ns              slow corner
Port register skew               0.30 ns              limit 0.5 ns with the SRAMs
Clock slew                       124 ps               typical corner, limit 150 ps
Static drop                      0.065%               limit 0.5%
Power                            25.1 mW              12.7 mW of it in the SRAMs, 5.5 mW clock
Cell area                        318,500 um2          450,307 um2 more in the SRAMs, 56.4% of core
Wire length                      1.00 m               124,415 vias
===============================  ===================  ============================================

The latency includes 0.14 ns of the SDC's sg13g2_buf_4 at core_clk, so the
tree inside the partition takes about 1.25 ns against its budget of 1.4 ns
(``doc/plan.rst``, Clock insertion and skew). The views give the top this
latency without a driving cell.

The worst setup path is the end of scan chain 0: the last flop
(``g_slice[0].u_angle/window[49]``) drives 209 fF to the port buffer with a
1.3 ns slew, against the 8.2 ns output budget. The clock gates reach their
outputs up to 0.36 ns after their clock at the slow corner, since an
sg13g2_slgcp_1 drives the two copies of a subtree's first buffer.

Not met or not checked
----------------------

- The skew of 0.44 ns, sign-off's spread of the clock arrivals at the
  slow corner, is most of the flat budget of 0.7 ns. On the global routes
  the registers arrived from 1.37 to 1.71 ns, the latest in slice 1's
  window, whose subtree spreads over the column east of SRAM 2, and the
  clock gates from 0.67 to 1.08 ns. The tree builder balances the 40 gated
  subtrees only coarsely, and no further balancing was tried.
- Density and the kit's extra DRC rules were not run (``[decks]`` keeps the
  defaults), and the strict antenna deck of the notes for the top's
  partition pins was not run here.
- Flat timing, the clock tree across both levels and the power ratios are
  the project's own checks and were not run on this database.
