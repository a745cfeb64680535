zbp_part run r16: the partition of release 1.4
===============================================

This run is the partition's part of ``make signoff`` from a clean clone of
commit ad9d823, placed beside the project's checkout so that sign-off's lock
check compared the locked files, with its ``build/`` a link to an empty
folder. ``make signoff`` started at 22:20 and built the partition with
``make abstract-part`` (6 threads) by 22:38, then signed it off beside the
top's flow (run t19, ``zbp_top_t19.rst``).

Against run r15 (``zbp_part_r15.rst``, commit b685f31) no input of the
partition's flow changed: the commits between them touch the top's ECO,
the power check and the records. The run repeats r15: every figure that
sign-off printed below equals r15's to the last digit, the spare and decap
counts are the same, and ``flow/zbp_part/picture.py`` on this run's final
database wrote a picture byte for byte equal to r15's. The spare cells,
their count by type, the decap and the hold and delay cells by stage are
as r14 and r15 give them.

.. image:: zbp_part_routed.png
   :height: 600

The picture, written by ``flow/zbp_part/picture.py`` (the script of ``make
picture-part``) from this run's final database, shows the 45 spare
clusters in green.

Spares and decap
----------------

From the flow's logs::

  [INFO FLW-0932] 45 spare clusters of 1419 cells, every cell and open row within 125 um of a cluster's centre
  [INFO FLW-0942] 6214 decap cells over or beside logic removed, 9272 kept
  [INFO FLW-0940] 9272 decap cells, 112525 um2

``make check-spares`` on this run's routed database is in the top's record
(``zbp_top_t19.rst``, Own checks).

Sign-off
--------

``signoff run signoff/zbp_part.toml -j 6 --record``, run by ``make
signoff`` beside the top's flow::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 9 s
  PASS  placement    3 of 3 items passed, 22 s
  PASS  equiv        6 of 6 items passed, 27 s
  PASS  crossings    6 of 6 items passed, 32 s
  PASS  antenna      1 of 1 items passed, 76 s
  PASS  grid         7 of 7 items passed, 104 s
  PASS  parasitics   3 of 3 items passed, 136 s
  PASS  corners      15 of 15 items passed, 137 s
  PASS  electrical   28 of 28 items passed, 137 s
  PASS  slack        63 of 63 items passed, 137 s
  PASS  macros       7 of 7 items passed, 139 s
  PASS  routing      6 of 6 items passed, 173 s
  PASS  constrained  26 of 26 items passed, 246 s
  PASS  clocks       15 of 15 items passed, 246 s
  PASS  exceptions   3 of 3 items passed, 246 s
  PASS  sdc          29 of 29 items passed, 246 s
  PASS  rtl          6 of 6 items passed, 265 s
  PASS  lvs          10 of 10 items passed, 267 s
  PASS  coverage     3 of 3 items passed, 285 s
  PASS  bench        15 of 15 items passed, 286 s
  PASS  power        3 of 3 items passed, 304 s
  PASS  ir           2 of 2 items passed, 379 s
  PASS  gatesim      24 of 24 items passed, 476 s
  PASS  mutants      2 of 2 items passed, 663 s
  PASS  drc          3 of 3 items passed, 663 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... cell_area_um2=3.4811e+05 wire_length_um=1.0299e+06 power_mw=25.122 period_ns=11.76 setup_slack_ns=1.0796 hold_slack_ns=0.060146 timed_endpoints=17980 exceptions=7 excepted_endpoints=0
  SIGNOFF PASS zbp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==================  ==================
Figure                 Run r12 (1.3)       Run r16 (1.4)
=====================  ==================  ==================
Setup, slow            +1.071 ns           +1.080 ns
Hold, fast             +0.053 ns           +0.060 ns
Cell area              329,570 um2         348,110 um2
Wire                   1.012 m             1.030 m
Power (sign-off)       25.16 mW            25.12 mW
DRC, LVS               pass, pass          pass, pass
=====================  ==================  ==================

The cell area leaves out fill and decap and takes in the 1,419 spares
(18,910 um2).

Release sign-off
----------------

``signoff run signoff/zbp_part.toml -j 4 --release --out
<own folder>``, in the same clone, started at 22:51 once the ``--record``
run above had written its figures, beside the top's flow::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 9 s
  PASS  placement    3 of 3 items passed, 22 s
  PASS  equiv        6 of 6 items passed, 23 s
  PASS  antenna      1 of 1 items passed, 32 s
  PASS  crossings    6 of 6 items passed, 40 s
  PASS  grid         7 of 7 items passed, 45 s
  PASS  macros       7 of 7 items passed, 122 s
  PASS  routing      6 of 6 items passed, 248 s
  PASS  drc          3 of 3 items passed, 386 s
  PASS  rtl          6 of 6 items passed, 390 s
  PASS  coverage     3 of 3 items passed, 395 s
  PASS  bench        15 of 15 items passed, 396 s
  PASS  power        3 of 3 items passed, 407 s
  PASS  parasitics   3 of 3 items passed, 414 s
  PASS  corners      15 of 15 items passed, 415 s
  PASS  electrical   28 of 28 items passed, 415 s
  PASS  slack        63 of 63 items passed, 415 s
  PASS  lvs          10 of 10 items passed, 438 s
  PASS  gatesim      24 of 24 items passed, 441 s
  PASS  ir           2 of 2 items passed, 449 s
  PASS  constrained  26 of 26 items passed, 452 s
  PASS  clocks       15 of 15 items passed, 452 s
  PASS  exceptions   3 of 3 items passed, 452 s
  PASS  sdc          29 of 29 items passed, 452 s
  PASS  mutants      2 of 2 items passed, 622 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS zbp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants group passes and notes the two survivors that
``doc/checks.rst`` (Mutants) lists with the reason no port shows them:
number 6 (the active-set gate's clock inverted) and number 106
(``u_io.bist_fail`` not reset).
