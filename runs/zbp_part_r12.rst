zbp_part run r12: the partition of release 1.3
===============================================

This run is the partition's part of ``make signoff`` from a clean clone of
commit 0e7b7ac, placed beside the project's checkout so that sign-off's lock
check compared the locked files, with its ``build/`` a link to an empty
folder. It started at 00:05 and built the partition with ``make
abstract-part`` (6 threads). Nothing that the partition reads changed since
run r11 (``zbp_part_r11.rst``): the commits since then touch the top's flow,
the documents and the run records only. The partition of run t11's ``make
signoff`` (commit c6645e3) gave the same figures.

Sign-off
--------

``signoff run signoff/zbp_part.toml -j 6 --record``, run by ``make
signoff`` beside the top's flow::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        63 of 63 items passed, 194 s
  PASS  ir           2 of 2 items passed, 351 s
  PASS  drc          3 of 3 items passed, 598 s
  PASS  mutants      2 of 2 items passed, 633 s
  figures: ... cell_area_um2=3.2957e+05 wire_length_um=1.0124e+06 power_mw=25.16 period_ns=11.76 setup_slack_ns=1.0709 hold_slack_ns=0.053017 ...
  SIGNOFF PASS zbp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/zbp_part.toml -j 4 --release``, with an output
folder of its own, in the same clone while the top's sign-off ran, once
this run's figures were recorded::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 302 s
  PASS  mutants      2 of 2 items passed, 572 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS zbp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run r11's: setup +1.071 ns at the slow corner, hold
+0.053 ns at the fast corner, cell area 329,570 um2, 25.16 mW and 0.077% of
IR drop, so the partition's IR map stays ``zbp_part_ir_r11.png``.
