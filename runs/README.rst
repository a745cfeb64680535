Runs
====

Each run that decided something has a record beside this table. Timing is
the flow's own placement estimate with ideal clocks, read in a separate
OpenSTA session from the committed SDC of the mode, at the slow corner for
setup and the fast corner for hold. The SRAM views are the kit's slow and
fast Liberty, so no figure rests on a typical-only model. Hold is repaired
only after the clock tree, so the hold column shows what is left for that
step.

zbp_part
--------

=====  =========================  =========  ========  =========  ========  =====  ==================  ============================
Run    Stage reached              WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Cell area (um2)     Record
=====  =========================  =========  ========  =========  ========  =====  ==================  ============================
p1     placement, timing repair   +1.91      0         -0.38      n/a       n/a    728,199 (54%)       ``zbp_part_p1.rst``
p2     placement, timing repair   +1.88      0         -0.39      n/a       n/a    728,061 (53%)       ``zbp_part_p2.rst``
p3     detailed placement failed  n/a        n/a       n/a        n/a       n/a    n/a                 ``zbp_part_p3.rst``
r1     global route failed        +0.05      0         +0.10      4,084     n/a    753,835 (55%)       ``zbp_part_r1.rst``
r2     sign-off                   +1.32      0         -0.025     0         0      760,379 (55.8%)     ``zbp_part_r2.rst``
r3     sign-off                   +1.31      0         +0.034     0         0      763,933 (56.0%)     ``zbp_part_r3.rst``
r4     global route failed        +0.07      0         +0.10      2         n/a    759,100 (56%)       ``zbp_part_r4.rst``
r5     sign-off                   +0.94      0         +0.051     0         0      768,807 (56.4%)     ``zbp_part_r5.rst``
r6     sign-off, clean rebuild    +1.27      0         +0.068     0         0      768,990 (56.4%)     ``zbp_part_r6.rst``
r7     sign-off, PASS             +0.558     0         +0.044     0         0      779,546 (57.2%)     ``zbp_part_r7.rst``
r8     stopped in detailed route  n/a        n/a       n/a        0         n/a    n/a                 ``zbp_part_r9.rst``
r9     sign-off, PASS             +1.031     0         +0.031     0         0      779,252 (57.1%)     ``zbp_part_r9.rst``
r10    sign-off, PASS, clean (1)  +1.031     0         +0.031     0         0      779,252 (57.1%)     ``zbp_part_r10.rst``
r11    sign-off, PASS, clean (2)  +1.071     0         +0.053     0         0      779,876 (57.2%)     ``zbp_part_r11.rst``
r12    sign-off, PASS, clean (3)  +1.071     0         +0.053     0         0      779,876 (57.2%)     ``zbp_part_r12.rst``
r13    detailed route (4)         +0.953     0         +0.015     0         1      n/a                 ``zbp_part_r13.rst``
r14    sign-off, PASS, clean (5)  +1.080     0         +0.060     0         0      798,417 (58.6%)     ``zbp_part_r14.rst``
r15    sign-off, PASS, clean (6)  +1.080     0         +0.060     0         0      798,417 (58.6%)     ``zbp_part_r15.rst``
r16    sign-off, PASS, clean (7)  +1.080     0         +0.060     0         0      798,417 (58.6%)     ``zbp_part_r16.rst``
r17    sign-off, PASS, clean (8)  +1.080     0         +0.060     0         0      798,417 (58.6%)     ``zbp_part_r17.rst``
r18    sign-off, PASS, clean (9)  +1.080     0         +0.060     0         0      798,417 (58.6%)     ``zbp_part_r18.rst``
r19    sign-off, PASS (10)        +1.080     0         +0.060     0         0      798,417 (58.6%)     ``zbp_part_r19.rst``
r20    PASS, clean (11)           +1.080     0         +0.060     0         0      798,417 (58.6%)     ``release_1_6.rst``
r21    sign-off, PASS (12)        +1.095     0         +0.067     0         0      801,352 (58.8%)     ``zbp_part_r21.rst``
=====  =========================  =========  ========  =========  ========  =====  ==================  ============================

The cell area includes the three SRAMs (450,307 um2) and is given over the
core. From r1 on, the runs went through the clock tree. r1 and r4 give the
flow's own timing after the repair that follows the tree, on placement
parasitics at the slow and fast corner together, and the area as the tree
stage starts. r2, r3, r5, r6, r7, r9 and r10 give
sign-off's figures on the extracted layout: setup at the slow corner, hold
at the worst mode and corner, and DRC from the kit's deck. (1) r10 is the
partition's part of one ``make signoff`` from a clean checkout of commit
fad71b8, and reproduced r9's figures. (2) r11 is the partition of release
1.2, one ``make signoff`` from a clean checkout of commit 8a4ce19. (3) r12 is
the partition of release 1.3, from a clean checkout of commit 0e7b7ac,
and equals r11. (4) r13 is a series of trials with the first spares and
decap; the row gives its first database, which ended detailed routing on
one Metal5 short, with sign-off's logic and timing groups only. (5) r14 is
the partition of the release 1.4 attempt, one ``make signoff`` from a clean
clone of commit b937994; its cell area takes in the 1,419 spares. (6) r15 is
the partition of release 1.4, one ``make signoff`` from a clean clone of
commit b685f31, and equals r14. (7) r16 is the partition of release 1.4
as signed off, one ``make signoff`` from a clean clone of commit ad9d823,
and equals r15. (8) r17 is the partition of the build of run t20, in the
project's checkout, the first sign-off under the 0.4% IR limit, and equals
r16. (9) r18 is the partition of release 1.5, one ``make signoff`` from a
clean clone of commit 3bc0067, and equals r16. (10) r19 is the first
partition from main's RTL, on a new machine (commit 411dbad), and equals
r18. (11) r20 is the partition of release 1.6, one ``make
signoff-product PRODUCT=a3`` from a clean clone of commit fe26a60; its
final DEF equals r19's byte for byte. (12) r21 adds the diodes of
``flow/common/macro_diodes.tcl`` beside the gates that input ports drive and
the SRAM inputs on nets over 50 um (commit 928da9f).

zbp_part_a4
-----------

The derivative's partition is timed as ``zbp_part`` above. p1
gives the flow's setup figure (scan_en free), the worst mode's hold on
placement parasitics and the overflow of ``make grt-placed-part``. r1, r2
and r3 give sign-off's figures on the extracted layout. The cell area includes the four
SRAMs (600,410 um2) and is given over the core. (1) r1's first sign-off
failed only ``record``; the run with ``--record`` passed.

=====  =========================  =========  ========  =========  ========  =====  ==================  ============================
Run    Stage reached              WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Cell area (um2)     Record
=====  =========================  =========  ========  =========  ========  =====  ==================  ============================
p1     placement, global route    +0.68      0         -0.53      0         n/a    998,683 (55%)       ``zbp_part_a4_p1.rst``
r1     sign-off, PASS (1)         +1.453     0         +0.043     0         0 (0)  1,059,754 (58%)     ``zbp_part_a4_r1.rst``
c1     clock tree trial (2)       +0.03      0         +0.10      0         n/a    n/a                 ``zbp_part_a4_c1.rst``
r2     sign-off, PASS (3)         +1.440     0         +0.071     n/a       n/a    1,059,440 (58%)     ``zbp_part_a4_c1.rst``
r3     sign-off, PASS (4)         +1.440     0         +0.071     n/a       0 (0)  1,059,440 (58%)     ``zbp_part_a4_r3.rst``
r4     sign-off, PASS (5)         +1.440     0         +0.071     0         0 (0)  1,059,440 (58%)     ``zbp_part_a4_r4.rst``
r5     sign-off, PASS (6)         +1.439     0         +0.068     0         0 (0)  1,063,207 (58.6%)   ``zbp_part_a4_r5.rst``
=====  =========================  =========  ========  =========  ========  =====  ==================  ============================

(2) c1 rebuilt only the clock tree from r1's placement, in three trials
(c1.1 to c1.3). The row gives c1.3 after global routing and its hook, with
the flow's own setup and hold after the repair on global routing
parasitics, not sign-off's. (3) r2 is a full rebuild from synthesis with
c1's tree (commit 0e833e0), recorded at the end of the c1 record. Its
sign-off's drc passed, and the record gives no count of the router's
violations. Its cell area is r3's, whose record gives every sign-off figure
of r2 as equal. (4) r3 rebuilt r2 from committed files on a new machine
(commit 5153688). The restart of detailed routing for design review
finding V2 (``zbp_part_a4_v2.rst``) is a check on the routed databases of
r2 and r3, not a layout run, so it has no row. Its first pass found 141
Metal Spacing violations on r2, and none on r3 once the clock nets'
non-default rules were taken off. (5) r4 rebuilt r3 on a new machine
(commit 411dbad), signed off from ``build/``, and equals r3. (6) r5 adds
the diodes of ``flow/common/macro_diodes.tcl``, as r21 of the 12-angle
partition does (commit 928da9f).

zbp_top
-------

The top is timed the same way, on the partition views that ``make
abstract-part-placed`` writes from the placed partition, so every figure is
an estimate until the partition's views come from its routed database. WNS
is the worst of the three modes at the slow corner. Overflow comes from a
global routing of the placed database, in a separate session up to p8 and by
``make grt-top`` from p9 on.

=====  =========================  ===============  ========  =========  ================  =====  ==================  ============================
Run    Stage reached              WNS (ns)         TNS (ns)  Hold (ns)  Overflow          DRC    Cell area (um2)     Record
=====  =========================  ===============  ========  =========  ================  =====  ==================  ============================
p1     placement, timing repair   +0.23            0         n/a        0                 n/a    698,605 (5.5%)      ``zbp_top_p1.rst``
p2     placement, timing repair   +0.67            0         -0.19      0                 n/a    697,270 (5.5%)      ``zbp_top_p2.rst``
p3     placement, timing repair   +0.27 (func)     0         -0.20      n/a               n/a    697,127 (5.5%)      ``zbp_top_p3.rst``
p4     placement, timing repair   -1.04 (shift)    -1.04     -0.22      n/a               n/a    696,873 (5.5%)      ``zbp_top_p4.rst``
p5     placement, timing repair   -0.98 (shift)    -0.98     -0.19      n/a               n/a    697,461 (5.5%)      ``zbp_top_p4.rst``
p6     placement, timing repair   -0.77 (flow)     -62.25    n/a        n/a               n/a    n/a                 ``zbp_top_p4.rst``
p7     placement, timing repair   +0.28            0         -0.18      n/a               n/a    698,557 (5.5%)      ``zbp_top_p4.rst``
p8     placement, timing repair   +0.38            0         -0.19      2,805 (session)   n/a    696,450 (5.5%)      ``zbp_top_p8.rst``
p9     global route               +0.32            0         -0.22      0                 n/a    697,223 (5.5%)      ``zbp_top_p9.rst``
=====  =========================  ===============  ========  =========  ================  =====  ==================  ============================

p8's overflow comes from a session without the flow's pin access step. The
flow's own step routed p8 with none (``zbp_top_p9.rst``).

The top's cell area leaves out the partitions and the ring SRAMs (7,637,188
um2 together) and is given over the core. p1's hold was read at the slow
corner only (-0.59 ns), and p6's figures are the flow's own after its
repair.

From run t1 on, the top is routed on the views of the routed partition, and
its row gives sign-off's figures like the partition's: setup at the slow
corner and hold at the worst mode and corner, in func unless named, with the
flow's overflow and the router's violations. (1) t3 was stopped in detailed
routing, so its row gives the flow's figures on its global routes after the
repair.

=====  =========================  ===============  ========  ================  ========  =====  ============================
Run    Stage reached              WNS (ns)         TNS (ns)  Hold (ns)         Overflow  DRC    Record
=====  =========================  ===============  ========  ================  ========  =====  ============================
t1     sign-off                   -0.782           -6.26     -3.146 (shift)    0         0 (1)  ``zbp_top_t1.rst``
t2     sign-off                   -0.738           -5.18     -3.436 (shift)    0         0 (0)  ``zbp_top_t2.rst``
t3     global route (1)           -0.517           -2.9      -0.008            0         n/a    ``zbp_top_t3.rst``
t4     sign-off                   -0.040           -0.04     -1.564 (shift)    0         0 (0)  ``zbp_top_t4.rst``
t5     sign-off                   met              0         -0.034 (shift)    0         0 (0)  ``zbp_top_t5.rst``
t6     sign-off (2)               -0.0006          -0.0006   -0.142 (shift)    0         0      ``zbp_top_t6.rst``
t7     timing only (3)            +0.097           0         +0.031 (shift)    0         0      ``zbp_top_t7.rst``
t8     timing only (3)            +1.118           0         +0.065            0         0      ``zbp_top_t8.rst``
t9     sign-off, PASS, clean (4)  +1.118           0         +0.065            0         0 (0)  ``zbp_top_t9.rst``
t10    sign-off, PASS, clean (5)  +0.400           0         +0.050 (shift)    0         0 (0)  ``zbp_top_t10.rst``
t11    sign-off, PASS, clean (6)  +0.683           0         +0.060            0         0 (0)  ``zbp_top_t11.rst``
t12    sign-off, PASS, clean (7)  +0.726           0         +0.054            0         0 (0)  ``zbp_top_t12.rst``
t13    detailed route (8)         n/a              n/a       n/a               0         6      ``zbp_top_t13.rst``
t14    detailed route (9)         +0.54 (flow)     0         +0.10 (flow)      0         12     ``zbp_top_t14.rst``
t15    ECO, stopped (10)          +0.61 (flow)     n/a       -0.149 (ECO)      0         0      ``zbp_top_t15.rst``
t16    ECO, stopped (11)          +0.78 (flow)     n/a       +0.10 (ECO)       0         0      ``zbp_top_t16.rst``
t17    sign-off FAIL, clean (12)  +0.669           0         +0.087            0         0 (0)  ``zbp_top_t17.rst``
t18    parasitics trial (13)      +0.668           0         +0.084            0         0      ``zbp_top_t18.rst``
t19    PASS, clean (14)           +0.668           0         +0.084            0         0 (0)  ``zbp_top_t19.rst``
t20    ECO trials, FAIL (15)      +0.669           0         +0.084            0         0 (0)  ``zbp_top_t20.rst``
t21    ECO, PASS, clean (16)      +0.669           0         +0.084            0         0 (0)  ``zbp_top_t21.rst``
t22    ECO stopped (17)           +0.43 (ECO)      n/a       +0.10 (ECO)       0         0      ``zbp_top_t22.rst``
t23    sign-off, PASS (18)        +1.129           0         +0.080            0         0 (0)  ``zbp_top_t23.rst``
t24    PASS, clean (19)           +1.129           0         +0.080            0         0 (0)  ``release_1_6.rst``
t25    sign-off, PASS (20)        +1.260           0         +0.071            0         0 (0)  ``zbp_top_t25.rst``
=====  =========================  ===============  ========  ================  ========  =====  ============================

The DRC column gives the router's violations and, in parentheses, the kit
deck's markers in sign-off. (2) t6's sign-off ended in no verdict: its LVS
found no report of the partition, whose sign-off was rewriting its folder
beside it, and it was stopped in DRC. (3) t7 is t6's routed database with
the ECO run again, and t8 a new top run from the floorplan, both judged by
sign-off's timing, electrical and clock checks only. (4) t9 is the top's
part of one ``make signoff`` from a clean checkout of commit fad71b8; its
final DEF equals t8's byte for byte.
(5) t10 is the top of release 1.2, one ``make signoff`` from a clean
checkout of commit 8a4ce19; its setup slack misses the release target of
+0.5 ns (``signoff/pending``).
(6) t11 is the top of one ``make signoff`` from a clean checkout of commit
c6645e3; its own flat timing check failed shift hold by 0.008 ns, so it is
not a release. (7) t12 is the top of release 1.3, one ``make signoff`` from
a clean checkout of commit 0e7b7ac, with every own check passing. (8) t13 is
a trial on partition r12's views with spares, decap and the chains stitched
by clock gate, stopped in detailed routing. (9) t14 is the top of the release
1.4 attempt (commit b937994), stopped in detailed routing on violations at
decap cells placed over logic; its figures are the flow's after the repair
on the global routes. (10) t15 is t13 from detailed routing on with the decap check of commit
6c47a21: routing ended clean, and the ECO's hold repair stopped at -0.149 ns
and its antenna round on DRT-0297.
(11) t16 is t15's ECO again with the hold mend and the antenna rounds in sessions of their own:
hold mended with four delay cells, the ECO routed clean, and the first antenna round stopped on DRT-0106.
(12) t17 is the top of release 1.4, one ``make signoff`` from a clean clone of commit b685f31:
every sign-off check passes but parasitics, whose extraction parts one spare tie net
(``spare_065_tie_3``), so it is not signed off.
(13) t18 runs the ECO's tie mend (commit d14d3e0) on t17's ECO database, with sign-off's parasitics,
slack, routing and electrical checks only: all four pass.
(14) t19 is the top of release 1.4 as signed off, one ``make signoff`` from a clean clone of commit
ad9d823, with the ECO's tie mend: every sign-off check and every own check passes.
(15) t20 rebuilt release 1.4 in the project's checkout and tried release 1.5's ECO on it: the
first route, held to Metal5, changed a TopMetal1 wire; the second, on the full range, passed
frozen, but sign-off's bench read release 1.4's cases, which failed four checks.
(16) t21 is release 1.5's revised top, ``zbp_top_eco``, one ``make signoff`` from a clean clone of
commit 3bc0067: release 1.4's top rebuilt unchanged, the ECO, every sign-off check and every own
check passing. (17) t22 is the first 12-angle top from main's RTL, on r19's views (commit
65dc14d); it stopped in the ECO's tie mend, and its row gives the ECO's own figures on the
legalized database. (18) t23 is the 12-angle top from main's RTL on r19's views (commit
fe26a60), placed with the derivative's room for the ECO and with the tie mend that moves every
gate off its tie: SIGNOFF PASS with the kit's extra rules, every own check passing but the clock
shares. (19) t24 is the top of release 1.6, one ``make signoff-product PRODUCT=a3`` from a
clean clone of commit fe26a60; its final DEF equals t23's byte for byte. (20) t25 is the
12-angle top with the diodes of ``flow/common/macro_diodes.tcl`` on r21's views (commit
928da9f): SIGNOFF PASS with the kit's extra rules, the strict antenna check passing, every own
check passing but the clock shares.

zbp_top_a4
----------

The derivative's top is timed as ``zbp_top`` above. t1 is a placement
trial on the views that ``make abstract-part-placed PRODUCT=a4`` writes
from the placed partition, so its figures are estimates, as for zbp_top's p
runs. Its WNS is the worst of the three modes at the slow corner, its hold
is read at the fast corner (-0.52 ns at the slow corner), and its overflow
comes from ``make grt-placed-top``. The cell area leaves out the partitions
and the ring SRAMs and is given over the core. From t2 on, the top is
routed on the views of a routed partition, and its row gives sign-off's
figures as zbp_top's t rows do: setup at the slow corner and hold at the
worst mode and corner, in func unless named, with the flow's overflow and
the router's violations. None of these runs is signed off.

=====  =========================  ===============  ========  ================  ========  =====  ==================  ============================
Run    Stage reached              WNS (ns)         TNS (ns)  Hold (ns)         Overflow  DRC    Cell area (um2)     Record
=====  =========================  ===============  ========  ================  ========  =====  ==================  ============================
t1     placement, global route    +1.540           0         -0.22             0         n/a    809,155 (5.2%)      ``zbp_top_a4_t1.rst``
t2     sign-off FAIL, no ECO (1)  -1.436           n/a       -0.394 (shift)    n/a       n/a    n/a                 ``zbp_top_a4_t2.rst``
t3     ECO, sign-off FAIL (2)     -1.770           n/a       -0.333            n/a       n/a    n/a                 ``zbp_top_a4_t3.rst``
t4     ECO, sign-off FAIL (3)     -4.946           n/a       -0.666            0         0      n/a                 ``zbp_top_a4_t4.rst``
t5     ECO, PASS (4)              +1.167           0         +0.076            0         0 (0)  985,945 (6.4%)      ``zbp_top_a4_t5.rst``
t6     ECO, PASS (5)              +0.664           0         +0.073            0         0 (0)  1,000,235 (6.5%)    ``zbp_top_a4_t6.rst``
=====  =========================  ===============  ========  ================  ========  =====  ==================  ============================

(1) t2 is built on r1's views. Its ECO did not finish, so sign-off judged
the routed database without it and failed parasitics, electrical, slack and
clocks. Its drc and lvs had not reported when the record was written. (2)
t3 is built on r2's views. The row gives sign-off's figures on its first
ECO, which routed every net globally again and left four routing cells
overflowing in the ECO's global route. The run of its second ECO was lost
with its machine, and no figures of it are recorded. (3) t4 is built on
r3's views (commit 5153688) with the ECO. Sign-off fails slack, electrical
and clocks, and its lvs stopped because the partition's report listed no
GDS. The top's lvs passed when it was run alone from ``build/``. The whole
run's drc had not ended, and its back-end deck had written 16,384
``metal1_pin_Offgrid`` markers in the top cell, which sign-off had not
judged, so the DRC column gives the router's violations only. (4) t5 is
built on r4's views (commit 65dc14d) at a placement density of 0.45 with
padding. Its first whole sign-off failed only levels, since the partition's
report was older than the top's RTL that its bench reads; the second, after
the partitions were signed off again, gave SIGNOFF PASS with the kit's
extra rules.
(5) t6 is built on r5's views with the diodes of
``flow/common/macro_diodes.tcl`` and the chain-end mend of
``flow/zbp_top_a4/after_gp.tcl`` (commit 2ca4335); an earlier build without
the mend (commit 928da9f) failed only sign-off's crossings, on chain 9's end.
