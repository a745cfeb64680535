zbp_part run r15: the partition of release 1.4
===============================================

This run is the partition's part of ``make signoff`` from a clean clone of
commit b685f31, placed beside the project's checkout so that sign-off's lock
check compared the locked files, with its ``build/`` a link to an empty
folder. ``make signoff`` started at 17:10 and built the partition with
``make abstract-part`` (6 threads) by 17:32, then signed it off beside the
top's flow (run t17, ``zbp_top_t17.rst``).

Against run r14 (``zbp_part_r14.rst``, commit b937994) the partition's
flow changed in one file: the decap check (``flow/common/decap_gap.tcl``,
commit 6c47a21) now also removes decap that overlaps another cell, which in
the partition changed nothing. The run repeats r14: every figure that
sign-off printed below equals r14's to the last digit, and the spare and
decap counts are the same. The
spare cells, their count by type, the decap and the hold and delay cells
by stage are as r14 gives them.

.. image:: zbp_part_routed.png
   :height: 600

The picture, written by ``make picture-part`` from this run's final
database, shows the 45 spare clusters in green.

Spares and decap
----------------

::

  [INFO FLW-0932] 45 spare clusters of 1419 cells, every cell and open row within 125 um of a cluster's centre
  [INFO FLW-0942] 6214 decap cells over or beside logic removed, 9272 kept
  [INFO FLW-0940] 9272 decap cells, 112525 um2

``make check-spares`` on this run's routed database is in the top's record
(``zbp_top_t17.rst``, Own checks).

Sign-off
--------

``signoff run signoff/zbp_part.toml -j 6 --record``, run by ``make
signoff`` beside the top's flow::

  PASS  structure    7 of 7 items passed, 15 s
  PASS  equiv        6 of 6 items passed, 33 s
  PASS  slack        63 of 63 items passed, 142 s
  PASS  routing      6 of 6 items passed, 321 s
  PASS  ir           2 of 2 items passed, 513 s
  PASS  drc          3 of 3 items passed, 784 s
  figures: ... cell_area_um2=3.4811e+05 wire_length_um=1.0299e+06 power_mw=25.122 period_ns=11.76 setup_slack_ns=1.0796 hold_slack_ns=0.060146 ...
  SIGNOFF PASS zbp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==================  ==================
Figure                 Run r12 (1.3)       Run r15 (1.4)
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

``signoff run signoff/zbp_part.toml -j 4 --release``, with an output
folder of its own, in the same clone, started at 18:52 once the ``--record``
run above had written its figures, beside the top's sign-off::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 298 s
  PASS  mutants      2 of 2 items passed, 618 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS zbp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
