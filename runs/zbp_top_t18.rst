zbp_top run t18: trial of the tie mend on release 1.4's ECO database
====================================================================

This trial runs the ECO's new last step (``flow/common/eco_tie_mend.tcl``,
commit d14d3e0) by hand on the ECO database of a build of the project's
checkout whose content equals release 1.4's (run t17) through the ECO: the
partition, the top's stages and the ECO ran from commits 41db1a2 and b685f31
with the same stage inputs and thread counts, and gave the same ECO messages
and counts as t17. It then filled, finished and streamed the top and ran
sign-off's parasitics, slack, routing and electrical checks alone, into an
output folder of its own. It is no sign-off and no release.

Tie mend
--------

::

  zbp_top: tie mend check 1: parted
  spef_parted: 1 of 43316 nets with pins apart in the RC network: spare_065_tie_3
  [INFO FLW-0825] spare_065_tie_3 parted: 3 inputs of spare_065_o21ai_1_0 moved to spare_065_tie_4, whose tie stands 9.00 um away
  [INFO DRT-0199]   Number of violations = 0.
  zbp_top: tie mend mend 1: mended
  spef_parted: 0 of 43316 nets with pins apart in the RC network
  zbp_top: tie mend check 2: whole

Two earlier versions of the step stopped in detailed routing on DRT-1010
(non-orthogonal pin access ends of unchanged nets), once with an
incremental global route and once without; both had extracted the
database in the routing session. With the extraction in a session of its
own, the routing of the two changed nets ended with no violation.

Sign-off checks
---------------

``signoff run signoff/zbp_top.toml -j 8 --only parasitics,slack,routing,electrical``::

  PASS  electrical   28 of 28 items passed, 104 s
  PASS  parasitics   3 of 3 items passed, 104 s
  PASS  slack        60 of 60 items passed, 105 s
  PASS  routing      6 of 6 items passed, 346 s
  figures: wire_length_um=3.5e+06 period_ns=11.76 setup_slack_ns=0.66837 hold_slack_ns=0.084381
  SIGNOFF PARTIAL zbp_top (not signed off): 4 passed; not run: lock, design, ... drc, lvs, ...

The parasitics item that failed in run t17 passes, and setup (+0.668 ns)
and hold (+0.084 ns) stay within a few picoseconds of t17's.

Not run
-------

The trial ran no DRC, LVS, equivalence or any other sign-off group, and
no own check but the flat timing below; the mend changes the connections
of three spare inputs, which the structure, equivalence, LVS and spare
checks would judge. Release 1.4 is not rebuilt with the step: that needs
one ``make signoff`` from a clean clone of a commit that holds it.
