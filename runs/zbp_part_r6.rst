zbp_part run r6: clean rebuild to sign-off
==========================================

This run rebuilt the partition from a clean checkout with ``make
abstract-part`` (6 threads), after the scan chains were changed to end on a
flip-flop that the reset clears. It is the partition whose views the top's
run t1 reads. The whole sign-off ran once with ``--record``.

Global route
------------

The first global route of this placement failed with 15 overflows, all on
Metal5 over SRAMs 1 and 2 just north of their south ends, where the macro
grid's straps leave one to eight tracks a routing cell::

  Metal5          362675         23558            6.50%             1 /  0 / 15
  [ERROR GRT-0116] Global routing finished with congestion.

With 5% of Metal5 reserved in place of 10%, 10 remained. Metal5 carries 6%
of the partition's wiring and is the only layer that crosses the strips, so
``flow/zbp_part/before_grt.tcl`` now reserves none of it. The third route
had no overflow (16.5% usage), and detailed routing finished in 15 minutes
with no violation.

Sign-off
--------

::

  SIGNOFF OPEN zbp_part (not signed off): 27 passed; open: electrical;
  not applicable: frozen, rebuilt, levels, goals, faults, record

gatesim now passes all 24 runs on both netlists, from three random starts
and all ones, since the assertions in ``rtl/zbp_top.sv`` and the SRAM
wrappers are armed only once a reset has been seen, and rtl passes with the
partition's reset given as asynchronous in ``designs/zbp_part.json``.

===============================  ===================  ===================
Figure                           r5                   r6
===============================  ===================  ===================
Setup slack, slow                +0.94 ns             +1.27 ns
Hold slack, fast                 +0.051 ns            +0.068 ns
Clock latency, slow              1.39 ns              1.39 ns
Clock skew                       0.44 ns              0.48 ns
Port register skew               0.30 ns              0.33 ns
Clock slew                       124 ps               135 ps
Static drop                      0.065%               0.059%
Power                            25.1 mW              25.1 mW
Cell area                        318,500 um2          318,683 um2
Wire length                      1.00 m               1.02 m
Coverage, lines and branches     n/a                  100%, 100%
Mutants caught                   n/a                  96.7%
===============================  ===================  ===================

Not met
-------

electrical fails at the slow corner on slice 1's nets that cross the SRAM
strips: ``window[19]`` drives 402 fF against 300 fF (360 fF at the typical
corner, 318 fF at the fast one), and three pins see a 2.589 ns slew against
2.507 ns. Their extracted capacitance exceeds the flow's estimate by more
than the 20% margin of the repair. The row stands in ``signoff/pending``;
the next partition run repairs them on extracted parasitics.
