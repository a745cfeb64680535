zbp_part_a4: restart of detailed routing with nothing changed (V2)
====================================================================

Design review finding V2 asks that a restart of detailed routing on a
routed database with nothing changed report no violation, or that its cause
be named and fixed in the flow. ``flow/common/drt_restart.tcl`` (make
target ``drt-restart-part``) reads the routing stage's database
``5_2_route.odb``, runs the detailed router with the ECO's arguments, writes
the violations of every pass and fails when the first pass finds one. It
writes nothing back.

Run
---

On run r2's routed partition (the c1 clock tree), at 4 threads, the
script was run by the flow's own ``run`` target on r2's build folder, not
by ``make drt-restart-part``, whose stamps would have rebuilt the partition
from its clock tree after a change to ``flow/common/after_cts.tcl`` that
leaves the partition unchanged (its one cloning pass already left no clock
net over the limit in r2). Excerpt of the log::

  [INFO DRT-0199]   Number of violations = 141.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 00:19:43, elapsed time = 00:05:12
  [INFO FLW-0961] restart of detailed routing: 141 violations in the first pass

The check fails. An earlier run of the same restart by hand gave the same
141. The first pass's report holds:

- 141 Metal Spacing violations: 107 on Metal1, 30 on Metal2, 4 on Metal3;
- 111 of them between a supply net (59 VSS, 52 VDD) and a signal wire;
- 130 of them with a clock net as one side, such as
  ``clknet_0_u_cfg.g_angle[3].g_field[0].shadow_clk`` and
  ``g_slice[0].u_angle/line_clk``.

The router cleared all of them in its later passes, as in release 1.4's
ECO. Sign-off's DRC of run r2 passed on the same wires, so the router's
first pass counts a spacing that the kit's deck does not; which rule that
is (108 of the partition's 1,078 clock nets carry the tree builder's
non-default rules, CTS_NDR_0 to CTS_NDR_51) was not traced. A comparison of
wire lengths before and after the restart read every one of the 28,418
routed nets as changed, so it cannot tell how many nets the restart
reworked, and that count is not given.

V2 stays open: its cause is narrowed to spacing between the supply rails
and clock wires on Metal1 and Metal2, but not named or fixed.
