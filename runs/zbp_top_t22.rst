zbp_top run t22: the 12-angle top from main's RTL, stopped in the ECO
=====================================================================

Run t22 is the first layout of the 12-angle top from main's RTL, with the
reset mends of the view FIFO and the BIST request. It was built in an empty
build folder on run r19's partition views, with ``make final-top
TOP_THREADS=6`` on commit 65dc14d beside the derivative's run t5, and
stopped in the ECO's tie mend, so it has no final database and no sign-off.

Flow
----

=============================================  ===================================================
Stage (slow corner, the flow's parasitics)     Result
=============================================  ===================================================
after the tree and its repair                  setup +0.55 ns, hold +0.10 ns; latest sink 4.391 ns against the plan's 4.7 ns
global routing, after the balance              setup +0.76 ns, hold +0.10 ns
detailed routing                               0 violations
ECO, legalized database                        setup +0.43 ns, hold +0.10 ns
=============================================  ===================================================

The ECO added 179 cells, and its legalization moved 117 of them over
20 um, the farthest 214.0 um (the view FIFO's crossing delays
u_view_fifo/fifo_delay_226369, fifo_delay_526372 and fifo_delay_326370 at
196 and 186 um). This top is still placed at run t4's density of 0.60
without padding, which run t5 changed for the derivative alone. One antenna
round inserted 22 diodes, and the second found none.

Where it stopped
----------------

The tie mend's first check found two spare tie nets parted in the
extraction, and the mend moved the loads of one gate of each to another
tie of its cluster::

  [INFO FLW-0825] spare_047_tie_2 parted: 2 inputs of spare_047_nor2_1_2 moved to spare_047_tie_6, whose tie stands 11.82 um away
  [INFO FLW-0825] spare_025_tie_3 parted: 3 inputs of spare_025_a21oi_1_1 moved to spare_025_tie_6, whose tie stands 1.92 um away

Its second check still found spare_025_tie_3 parted, and the step stops
on any net parted after its one mend (FLW-0822). The remaining part of that
net was not traced.

Next
----

The next run of this top takes the derivative's room for the ECO (a
density of 0.45 and one site of padding), which the moves above call for,
and a tie mend that keeps mending a net that is still parted. The 12-angle
product's signed-off state stays release 1.5, which has both reset faults
that main's RTL mends.
