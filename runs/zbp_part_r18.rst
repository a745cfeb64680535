zbp_part run r18: the partition of release 1.5
==============================================

This run is the partition's part of release 1.5's ``make signoff``, from a
clean clone of commit 3bc0067 beside the project's checkout with its
``build/`` a link to an empty folder (``zbp_top_t21.rst``). ``make signoff``
started at 05:22, built the partition with ``make abstract-part`` and signed
it off beside the top's flow by 05:59. Release 1.5 changes only the top, and
no input of the partition's flow differs from run r16's.

Every figure that sign-off wrote to ``runs/signoff.csv`` equals runs r16 and
r17, so the file did not change: setup +1.080 ns, hold +0.060 ns and a
static drop of 0.0716%, within the new limit of 0.4%::

  PASS  slack        63 of 63 items passed, 258 s
  PASS  ir           2 of 2 items passed, 454 s
  PASS  mutants      2 of 2 items passed, 692 s
  PASS  drc          3 of 3 items passed, 706 s
  SIGNOFF PASS zbp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/zbp_part.toml --release -j 4`` in the same clone, with
an out folder of its own, at 06:00::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS zbp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The spares, decap and pictures are run r16's.
