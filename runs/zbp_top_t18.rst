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

Flat timing and clock tree
--------------------------

The own flat checks, run by hand with their scripts on this trial's
sign-off folder and release 1.4's partition folder (run r15), both pass::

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
  limits on core_clk in func: insertion 5.1 ns, skew 0.7 ns
  clock_tree: PASS

The worst flat hold, +0.010 ns at the fast corner, runs from
``u_part2/u_io.psum0[17]`` to ``u_img_add/g_part[2].held0[17]``; release
1.3's was +0.016 ns. Flat insertion stays within 5.1 ns and skew within
0.7 ns at every corner, against release 1.3's 0.417 ns of skew at the slow
corner.

Not run
-------

The trial ran no DRC, LVS, equivalence or any other sign-off group, and
no own check but the flat timing and clock tree checks above; the mend changes the connections
of three spare inputs, which the structure, equivalence, LVS and spare
checks would judge. Release 1.4 is not rebuilt with the step: that needs
one ``make signoff`` from a clean clone of a commit that holds it.
