zbp_top run t5: clock trunk rebuilt, balanced on global routes and extracted wires
===================================================================================

This run rebuilt the top from synthesis with ``make final-top`` (8 threads)
on the views of partition run r9, with the RTL in which the ring March
engines register the SRAM word before the compare (``READ_STAGE``). Its
tree stage ran twice: the first pass was stopped in global routing once its
latest sink (4.81 ns on placement parasitics) showed that the trunk was too
slow, and the run went on from the tree with the trunk rebuilt. The whole
sign-off was run once, without ``--record``. Run t6 is the same flow on the
RTL that also gates the ring March engines, and is the run that was
recorded (``zbp_top_t6.rst``).

Cause
-----

Run t4 balanced on placement parasitics to within 0.22 ns, and extraction
spread that to 1.74 ns. Read on t4's database, three causes stood out:

- 2,876 chain buffers, up to 16 ahead of each of the 64 configuration
  table gates. Legalized among those gates, each chain buffer took 0.15 to
  0.21 ns once extracted against 0.10 ns at the tree stage, and the global
  routes' estimate missed the extracted arrival of a group by -0.24 to
  +0.27 ns.
- A slow trunk. From core_clk to the root mux the clock passed five long-wire
  buffers (0.74 ns), the root mux drove its loads with 0.46 ns of slew
  (0.48 ns), and from the root gate to the view FIFO's gate, 2.6 mm away,
  it passed 15 buffers of about 0.13 ns each.
- The ring March compares clocked 0.9 ns late on purpose, and a view tree
  2 ns shorter than the core tree under tck.

Fix
---

- ``flow/common/balance.tcl`` holds the balance for both levels. A delay may
  now sit above a unit's clock gate, so that gates with equal needs share one
  chain, and stops only at the root muxes, root gates and partition branch
  gates. Each round's chains are legalized before they are measured.
- The tree stage removes every single-load buffer of the clock trees,
  including those between the ports and the root muxes, and buffers long
  clock wires again at 700 um spans in place of 400 um. A strong buffer
  follows each root mux.
- View sinks are balanced to the core clock's target through the muxes'
  arrivals under tck, the image port registers once more as one group.
- After global routing, ``flow/common/grt_balance.tcl`` balances again on
  the routes' parasitics before the repair.
- After detailed routing, the ECO stage (``flow/common/eco.tcl``) extracts
  the wires, balances once more on them, repairs setup and hold, and routes
  every signal net again on its global route.
- The ring SRAMs are timed with views at half their pin limits, as in the
  partition.

Flow
----

The tree stage removed 93 single-load buffers and added 391 chain buffers
to core_clk's groups and 62 to view_clk's, against 3,019 in t4. Its latest
sink came at 4.35 ns on placement parasitics (4.81 ns before the trunk was
rebuilt), with the sinks within 4.24 to 4.39 ns. Global routing took 16.5
minutes with no overflow and added 98 chain buffers. Detailed routing took
31 minutes.

In the ECO, on extracted wires at the slow corner, core_clk's sinks lay
within 4.16 to 4.58 ns (the partitions counted at their pins plus their
view's insertion). One round of 67 chain buffers brought them to 4.40 to
4.55 ns. The repair resized 14 cells for setup and added 487 hold buffers
for 507 endpoints. Routing only the changed nets stopped on DRT-1010 in a
trial of the ECO on run t4's netlist, so every signal net was routed again
from its guide, which took about 25 minutes and ended with no violation.

::

  [INFO FLW-0979] core_clk: latest sink 4.583 ns at the slow corner on spef parasitics, against the plan's 4.7 ns
  [INFO FLW-0952] core_clk: 56 groups, sinks from 4.156 to 4.583 ns at the slow corner on spef parasitics
  [INFO FLW-0952] core_clk: 18 groups, sinks from 4.399 to 4.547 ns at the slow corner on spef parasitics
  [INFO FLW-0968] 554 cells added; 42714 signal nets to route again

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 8``::

  SIGNOFF FAIL zbp_top (not signed off): 25 passed; failed: rtl, clocks,
  electrical, levels, record; open: slack; not applicable: frozen,
  rebuilt, faults

DRC, LVS, routing, antennas, IR, equivalence, crossings, gatesim, coverage
and mutants pass on the rerouted layout. Electrical and clocks failed only
on t4's pending rows, under which nothing failed any more. rtl failed
because the RTL had meanwhile gained the ring March engines' gate, levels
because that change to ``rtl/zbp_top.sv`` outdated the partition's report,
and record on figures that differ from t4's. The one timing miss is shift
hold on the scan inputs into the first registers of chain 9::

  fail hold/shift/slow_1p08V_125C: -0.033984 ns (at least 0), scan_in[9] to
  u_cfg/g_table[20].chan_word[27]$_DFF_PN0_/SCD; 4 of 23339 endpoints miss

The functional constraints leave the scan inputs untimed for hold, so
neither the flow nor the ECO saw these paths. ``flow/zbp_top/eco.tcl`` now
times them against core_clk with 0.2 ns of margin in the ECO's repair; run
t6 was built before that change.

==========================  ======================================  ======================================
Item                        t4                                      t5
==========================  ======================================  ======================================
Chain buffers               3,019                                   551 (tree and global routes) and 67 (ECO)
Setup, slow                 -0.040 ns (ring March compare)          met
Hold, func                  -0.137 ns (slow), 5 endpoints           met
Hold, shift                 -1.56 ns, 92 endpoints                  -0.034 ns, 4 endpoints (scan inputs)
Port skew, tck / core_clk   1.96 ns / 0.524 ns                      within limits
Slew, slow                  1 SRAM pin 25 ps over                   none over
==========================  ======================================  ======================================

The layout picture and the flat and own checks come from run t6, which
differs only by the ring engines' gate.
