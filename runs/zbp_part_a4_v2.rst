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

(message FLW-0961 of that version; the message is FLW-0994 now, as 961 was
taken)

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

Cause and fix
-------------

The partition was rebuilt from committed files on a new machine (run r3,
the same flow at 4 threads as r2). Two probes in a scratch copy of r3's
``5_2_route.odb`` (``make run`` of the flow with a probe script, first pass
only, 3 threads):

=================================================  ==========================
Restart                                            violations, first pass
=================================================  ==========================
as the check runs it                               141 (as in run r2)
the 108 clock nets' non-default rules taken off    0
=================================================  ==========================

The cause is the tree builder's non-default rules: the router judges the
clock wires that it reads back against the rules' wider spacing, while the
same wires, routed under those rules in the routing stage, ended with no
violation, and the kit's deck passes them. ``flow/common/eco_route_args.tcl``
now has ``zbp_restart_rules_off``, which takes the rules off every net
before the router restarts on routed wires: the antenna rounds
(``flow/common/eco_antenna_route.tcl``), the tie mend
(``flow/common/eco_tie_mend.tcl``) and this check call it. The ECO's own
routing session, which routes every signal net afresh from its guides,
keeps the rules. Nets that a restart routes again get the kit's spacing,
which sign-off's DRC judges; the clock wires that a restart leaves alone
keep the spacing that they were routed with.

The check, with the fix, on r3's routed partition: first by the flow's
``run`` with ``flow/common/drt_restart.tcl`` at 4 threads on the scratch
copy, while the partition's sign-off read the build folder::

  [INFO FLW-0993] non-default rules taken off 108 nets before the restart
  [INFO DRT-0199]   Number of violations = 0.

That first run stopped with FLW-0960, since the router writes no report of
a pass that leaves no violation and then stops. The script now reads the
final report in that case, which must stand and be empty, and deletes both
reports before it routes. Then ``make drt-restart-part PRODUCT=a4
FLOW_THREADS=4`` on r3's build folder::

  zbp_part_a4: restart of detailed routing: 0 violations in its first pass

The check was seen to fail on run r2 before the fix (141 above). V2 is
closed by the fix; the first top ECO to use it is run t4's
(``runs/zbp_top_a4_t4.rst``).
