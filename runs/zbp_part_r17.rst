zbp_part run r17: the partition under the new IR drop limit
===========================================================

This run is the partition of the build in which the release 1.5 ECO was
first tried (run t20, ``zbp_top_t20.rst``): ``make abstract-part`` and
``make signoff-part`` in the project's checkout at commit e227b09 with the
locked limits of release 1.5, ``build/`` a link to an empty folder. No
input of the partition's flow differs from run r16's, and the limits file
is read by sign-off alone.

It is the first sign-off of the partition against the IR drop limit of
0.4% at sign-off's workload power (``doc/plan.rst``, IR drop). Every figure
that sign-off wrote to ``runs/signoff.csv`` equals run r16's, so the file
did not change: setup +1.080 ns and hold +0.060 ns, and a static drop of
0.0716% (0.859 mV)::

  PASS  ir           2 of 2 items passed, 253 s
          note: static, with ideal supplies: VSS over its 12 pin shapes on TopMetal1; VDD over its 12 pin shapes on TopMetal1
  PASS  slack        63 of 63 items passed, 199 s
  PASS  drc          3 of 3 items passed, 588 s
  SIGNOFF PASS zbp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 26 checks passed as in run r16.
