zbp_part run r10: the partition from a clean checkout
=====================================================

This run is the partition's part of ``make signoff`` from a clean checkout
of commit fad71b8 with an empty build folder (a fresh clone, its
``build/`` a link to an empty folder), started at 07:36 and built by
``make abstract-part`` (8 threads) inside it. The partition's inputs are
those of run r9 (``zbp_part_r9.rst``), and the run reproduced r9's
figures exactly: the same cell area, wire length, power and slacks.

Sign-off
--------

``signoff run signoff/zbp_part.toml -j 6 --record``, run by ``make
signoff`` beside the top's flow::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  slack        63 of 63 items passed, 206 s
  PASS  lvs          10 of 10 items passed, 382 s
  PASS  drc          3 of 3 items passed, 726 s
  figures: ... cell_area_um2=3.2895e+05 wire_length_um=1.0064e+06 power_mw=25.156 period_ns=11.76 setup_slack_ns=1.0309 hold_slack_ns=0.031491 ...
  SIGNOFF PASS zbp_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone's folder, which has no
locked limits beside it; ``signoff lock`` in the project's own checkout, on
the same limits files, is recorded with run t9 (``zbp_top_t9.rst``).
