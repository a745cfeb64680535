zbp_top run t2: tck tree and balanced TAP and view groups
=========================================================

This run started from t1's placement (commit ba9e78d and the three after
it) and rebuilt the clock tree, routing and GDS with ``make final-top`` at
8 threads. It changed four things against t1:

- The tree builder now also builds every tck net.
- The TAP's register groups are delayed to the core registers' arrival as
  tck reaches them through the core mux in scan test, and the view clock's
  groups are balanced as the core clock's are.
- Slew and capacitance are repaired with 20% to spare.
- Global routing gives TopMetal1 and TopMetal2 no capacity for signals.

.. image:: zbp_top_routed_t2.png
   :width: 600

Flow
----

Global routing used 12.1% of Metal2 to Metal5 with no overflow. Detailed
routing went from 19,649 violations after the first pass to none, and then
needed four antenna rounds (3, 1, 1 and 0 nets) where t1 needed three: 57
minutes in all. The tree stage added 1,075 delay buffers for core_clk and
the TAP, and 43 for view_clk.

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 10 --record`` took 46 minutes::

  SIGNOFF FAIL zbp_top (not signed off): 24 passed; failed: drc; open: ir,
  slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults,
  record

The kit's DRC deck found no marker, so the TopMetal2 marker of t1 is gone
with the signal wires off the top metals. drc failed only on the row that
``signoff/pending`` still held for t1's marker when the run started, and
that row has since been removed. Every other failure is a pending row.

==========================  ======================================  ======================================
Item                        t1                                      t2
==========================  ======================================  ======================================
DRC markers                 1 (TM2.bR)                              0
crossings                   FAIL (no entries)                       PASS, 11 of 11
electrical                  7 of 28                                 16 of 28
slack                       45 of 60                                49 of 60
clocks                      12 of 27                                22 of 27
Setup, slow                 -0.782 ns (ring SRAM to March)          -0.738 ns (same path)
Hold, func, slow            -0.323 ns, 51 endpoints                 -0.597 ns, 71 endpoints
Hold, shift, slow           -3.15 ns, 19 endpoints                  -3.44 ns, 129 endpoints
Capacitance, slow           51 pins, worst 822 fF                   23 pins, worst 810 fF
tck                         no tree, fanout 50                      built, within the fanout limit
Port skew, tck, shift       4.19 ns                                 3.10 ns
Clock slew, typical         544 ps (tck)                            644 ps (view FIFO entries)
VDD drop                    5.16%                                   5.52%, same row
==========================  ======================================  ======================================

The flat checks (``make flat-timing check-clock-tree``) give core_clk 4.16
to 5.67 ns of insertion at the slow corner, 4.54 ns on average, and 1.51 ns
of skew, much as in t1. The TAP's registers now reach 7.47 to 9.22 ns, and
in scan test they are up to 3.4 ns later than the core registers, so the
shift mode's hold misses turned round: they now run from core registers
into the TAP's synchronizers. Own checks on t2: xprop, clock gating (99.3%)
and SRAM enables pass, idle power 8.7% passes and partial-load power 60.9%
misses.

Diagnosis
---------

The TAP's delay overshot. The balancing step reads each pin's
``arrival_max_rise``, which takes the latest arrival over every clock edge
that reaches the pin. Across the root mux, where tck and core_clk meet, that
mixed the two clocks, and the offset it computed between them was about
3 ns too large. The core groups, which see core_clk alone, came out within
0.13 ns of each other by the tree stage's own measure. The late south ring SRAM
clocks of t1 remain. A group's mean arrival is balanced, but the SRAM pins
sit at the far end of their group's leaves.

Next
----

- Read each sink's latency for one clock and edge (the clock path of a
  timing path, or the clock network arrival of that clock), not
  ``arrival_max_rise``.
- Give the ring SRAMs' clock pins groups of their own, driven from the
  tree's trunk.
- Trace the 644 ps clock slew at the view FIFO's entry registers, which
  t1 did not have; the view groups' new delay chains are the first suspect,
  but the path has not been read yet.
- Repair the row broadcast after detailed routing, on extracted
  parasitics.
- Drop the south band's top row under the partitions, or strap it.
