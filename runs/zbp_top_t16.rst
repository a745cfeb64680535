zbp_top run t16: hold mend and antenna rounds in their own sessions, on run t15's routed database
================================================================================================

This trial re-ran only the ECO stage of trial run t15 (partition r12's
views, ``zbp_top_t15.rst``) on t15's detailed-routing database, in the same
copy of the working tree, with the ECO as changed by the commit that carries
this record. It stopped in the first antenna round. It was not signed off,
and no sign-off check, own check or picture was run on it.

Changes tried
-------------

- ``flow/common/eco.tcl``: after ``repair_timing``, a delay cell
  (``sg13g2_dlygate4sd3_1``, ``ZBP_MEND_CELL``) goes ahead of each hold
  endpoint pin that stays under the repair's margin, where the pin has
  ``ZBP_MEND_SETUP_ROOM`` (1.5 ns) of setup slack; up to three rounds.
- The ECO routes once and writes its database; antenna repair then runs in
  rounds of their own sessions (``flow/common/eco_antennas.tcl``, up to
  three repairs and a last check), since t15's detailed routing after
  ``repair_antennas`` in the ECO's session stopped on DRT-0297.

ECO, hold
---------

::

  [INFO RSZ-0046] Found 89 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO FLW-0986] hold mend round 1: 4 endpoints under 0.10 ns, first u_ring_march3/compare_word[62]$_DFF_P_/SCE at -0.149 ns
  [INFO FLW-0987] 4 hold mend cells, 0 endpoints left without setup room
  worst slack min 0.10
  [INFO FLW-0968] 204 cells added; 43054 signal nets to route again

The four endpoints that the repair left (t15 ended at -0.149 ns) are mended
with four delay cells; the ECO's worst hold slack is then 0.10 ns against
its own constraints, which carry 0.15 ns more on scan_en and 0.2 ns more on
the scan inputs. These are the flow's figures, not sign-off's.

ECO, routing and antennas
-------------------------

::

  [INFO DRT-0199]   Number of violations = 15425.   (then 2147, 1367, 15)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 24 net violations.
  [INFO GRT-0015] Inserted 27 diodes.
  [ERROR DRT-0106] Component pin ANTENNA_125/B not found.

The ECO's detailed routing ended with no violation. The first antenna round,
in a new session on that database, inserted 27 diodes and its detailed
routing stopped on DRT-0106 for a diode's pin named B (the kit's
``sg13g2_antennanp`` has one pin, A). The cause was not traced: which
master ``repair_antennas`` chose for ANTENNA_125, and why, was not read.

Not run
-------

Fill, final database, GDS, sign-off, flat timing, clock tree, power, the
spare check and the current check at the top. The top of release 1.4 stays
open (``signoff/pending``, release_1_4_top).
