Design review
=============

The plan was reviewed against the requirements alone, before design work, in
three independent passes: ordinary operation; limits, errors and mode
changes; and budgets. Each pass worked concrete cases by reading and
arithmetic, and nothing was simulated then. A second review of the plan
later added the cases S1 to S6, a review of the clock structure the
cases R12, R13 and C1 to C7, a reading of release 1.1's power figures the
cases P1 to P3, and a reading of release 1.3 as a block for chip
integration the cases T1 to T4. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. The coverage
column says what has been run, and a row whose test has not run yet says
so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset the design idles and the root gate closes, so a BIST
       started through the TAP never runs. BIST during a pass also breaks the
       SRAM rule on A_BIST_EN changes.
     - high
     - A BIST request opens the root and partition gates and halts the parser
       and sequencer. The engines leave one idle cycle on each side of every
       A_BIST_EN change.
     - Bench run ``bist`` (from idle and in the middle of a pass) passes;
       the assertion in ``zbp_sram_2048x64`` and ``zbp_sram_512x64`` is
       checked in every run.
   * - R2
     - The root gate closes with img_in_tready frozen high, so words offered
       then are lost; img_out_tvalid frozen high repeats a word.
     - high
     - Every ready and valid output is qualified by an always-on clock-on
       register that drops one cycle before the gate closes. The gate wakes on
       tvalid at either image port and on a non-empty image FIFO.
     - Bench run ``idle`` passes.
   * - R3
     - Gate enable registers clocked early beside the root gate give 4.3 ns of
       skew against the 0.7 ns limit.
     - high
     - Always-on registers are balanced with the gated ones; the enable leaves
       late and the gate sees its clock early.
     - Sign-off's slack check, whose setup and hold include the clock
       gating checks, and its crossings check pass on the routed top in
       every mode and corner in run t9. The always-on registers are
       balanced with the gated groups at the tree stage. The clock_tree
       script, which failed run t4 on extracted wires and late March
       compares rather than on the gate enables, passes from run t6 on. Its
       flat skew at the slow, typical and fast corners is 0.388, 0.254 and
       0.183 ns in t6, 0.501, 0.331 and 0.223 ns in t7 with the ring SRAMs
       clocked ahead, and 0.422, 0.327 and 0.243 ns in t8 and t9, where
       insertion spans 4.481 to 4.904 ns at the slow corner
       (``runs/zbp_top_t9.rst``). In run t10, with each root gate put back
       beside its mux, it spans 4.252 to 4.835 ns with 0.583, 0.314 and
       0.213 ns of skew (``runs/zbp_top_t10.rst``).
   * - R4
     - Scan turns reset synchronizer stages into scan flops; a shifted 0
       resets a domain in the middle of the shift.
     - high
     - ``zbp_rst_sync`` passes the raw reset while scan_mode is 1. The reset
       crossing entry applies in func, with its own entry for the test modes.
     - Bench run ``reset_tap`` resets every domain in
       scan mode and passes: each leaves reset with its pin, and the TAP
       follows tms from the first tck edge. Sign-off crossings pass at both
       levels in every mode, with the resets' own entry for scan test
       (``signoff/zbp_top.toml``), and the scan_chains script passes on both
       routed levels.
   * - R5
     - view_rst_n in the middle of a view packet lets the parser take sample
       words as headers.
     - medium
     - After any reset or flush the parser discards up to the next tlast. A
       slot is committed only on the right length; a bad packet is dropped and
       flagged.
     - Bench runs ``reset_core``, ``reset_view`` and ``packets`` pass.
   * - R6
     - At oblique angles u leaves 0 to 511 and a 9-bit address wraps, so about
       21% of the image was wrong.
     - high
     - u is signed with 11 integer bits, each sample index travels with the
       read, and samples outside 0 to 511 count as zero.
     - Bench run ``edges`` passes against the reference model, bit for
       bit.
   * - R7
     - A configuration packet for the next pass changes the rest of the
       running pass.
     - high
     - Angle registers and enables are double-buffered and copied at the pass
       start. Table writes are dropped while a pass is pending or reloading.
     - Bench run ``config`` passes.
   * - R8
     - After full load, closed partitions keep their last partial sums, which
       the adder keeps adding.
     - medium
     - Sums are masked at the adder by the enables of the pass that launched
       the pixel pair.
     - Bench run ``partial`` passes.
   * - R9
     - A mean row time over the workload includes the reload and fails the
       256-cycle goal on every pass.
     - medium
     - row_cycles runs from the first img_out word of row 0 to the last of row
       511; reload_cycles counts the gap between passes less the fixed
       latency.
     - Bench run ``workload`` gives reload_cycles 6,154 and row_cycles
       256.00 against the locked goals of 6,200 and 256.
   * - R10
     - Three 512x64 SRAMs stacked in R0 leave about 100 tracks for 640 wires,
       and the core is narrower than the SRAMs and halos.
     - high
     - The SRAMs stand R90 as north-south strips with a logic column beside
       each pin edge, and each has its own March engine.
     - Partition placement in CI and the floorplan check pass (R90 strips,
       halos, pins south), on the placed and on the routed database. Run r7
       routes the partition with no overflow, and its sign-off passes
       (``runs/zbp_part_r7.rst``).
   * - R11
     - Without north-south top metal over the partitions, the stock TopMetal2
       straps give about 5.4% drop against the top's 1.1% share.
     - medium
     - TopMetal2 covers at least 20% of the area for each rail, fed from the
       twelve taps.
     - TopMetal2 covers 23.8% of the die for each rail, and the twelve taps
       are the power sources of ``signoff/zbp_top.toml``. Runs t1 and t2
       dropped 5.2% and 5.5% of VDD in the south band's top row under the
       partitions, whose rail no strap reached, and from run t3 on that row
       and the one below it are removed. Sign-off ir on run t4 gives 0.82% on
       VDD and 1.02% on VSS against 1.1% (``runs/zbp_top_ir_t4.png``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With u = -0.5 and DUX = 1, the pair reads word -1, which wraps to 511,
       so the valid samples 0 to 2 are taken from padding and lost.
     - high
     - The word address is clamped to 0 to 511, and a sample counts only when
       its index lies in 0 to 511 and inside the word read.
     - Bench run ``edges`` passes (u from -3 to 0 with nonzero edge
       samples).
   * - S2
     - Angle registers written while a partition is disabled are lost,
       because its clock is stopped.
     - high
     - Configuration writes and the shadow copy open every partition's gate,
       and the write is sent once the gates are open.
     - Bench run ``partial`` passes.
   * - S3
     - No rule releases ring slots, so a 65th view either overwrites a live
       slot or blocks the link ahead of the configuration that would free it.
     - high
     - Each PASS command names how many of the oldest slots its reload
       releases. Views wait only while all 64 slots are held, and the sender
       must send the freeing PASS first.
     - Bench run ``ring`` passes.
   * - S4
     - Scan capture between the core, view and TAP registers is never timed
       for hold, because shift holds scan_en at 1.
     - medium
     - The shift mode holds only scan_mode, so shift and capture paths are
       both timed on tck, with hold repair.
     - constraints/zbp_top/shift.sdc and sign-off slack in the shift mode:
       the partition meets hold in every mode (run r7). The top's TAP groups,
       which overshot by about 3 ns in run t2, now join the core registers
       at their scan-test arrival. Run t4 missed shift hold by 1.56 ns
       on 92 endpoints from the view FIFO into the core domain's
       synchronizers, because under tck the view tree was about 2 ns shorter
       than the core tree. From run t5 on the view sinks are balanced to the
       core tree under tck, and those paths pass in run t6. Run t6 still
       missed shift hold on nine paths from ``u_cfg`` into the TAP's status
       synchronizer (0.142 ns) and on the scan inputs (0.054 ns)
       (``runs/zbp_top_t6.rst``). The top's ECO now puts a delay cell ahead
       of every synchronizer's first stage and times the scan inputs for
       hold on each clock; shift hold passes in run t9 at both levels and
       flat (``runs/zbp_top_t9.rst``).
   * - S5
     - A configuration for a later pass overwrites the shadow set that a
       pending pass still needs.
     - high
     - Shadow-set writes wait while a pass is pending and go on once it has
       copied the set.
     - Bench run ``config`` passes.
   * - S6
     - A reset between packets makes the parser discard the next complete
       packet.
     - medium
     - After a reset the sender completes any cut packet and sends one NULL
       packet, which ends the discarding and is otherwise ignored.
     - Bench runs ``reset_core`` and ``reset_view`` pass.

Clock structure review
----------------------

Reading runs r7 and t4 against the plan found two budget faults in the clock
plan itself (R12, R13). The plan's clock section was then rewritten with a
skew budget and a new balance, and reviewed once more as the plan was, by a
reviewer with only the requirements and the plan, working concrete cases by
reading and arithmetic (C1 to C7).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The plan budgeted 1.4 ns of insertion inside a partition but no share
       of the 0.7 ns flat skew. The partition's tree had 0.48 ns of skew,
       leaving 0.22 ns for the top, which balanced with 2,876 chain buffers
       and spread to 1.74 ns once extracted.
     - high
     - The skew is shared as 0.30 ns inside a partition, 0.30 ns between the
       top's groups and 0.10 ns of margin. The partition balances its gated
       groups, both levels balance again on the global routes, and the top
       shares chains above its clock gates.
     - The clock_tree script at the slow, typical and fast corners and the
       partition's clock_skew_ns in sign-off. Partition runs r9 and r10:
       0.187 ns in sign-off; 0.198, 0.132 and 0.095 ns extracted at slow,
       typical and fast. Run t9 flat: 0.422, 0.327 and 0.243 ns, passing
       (``runs/zbp_top_t9.rst``).
   * - R13
     - The ring SRAM read (9.52 ns of 11.76 ns at the slow corner) into the
       March compares was met by clocking the compares 0.9 ns late, which
       alone exceeds the 0.7 ns skew limit.
     - medium
     - The ring March engines register the SRAM word with no logic ahead of
       the flops and compare it one cycle later (``READ_STAGE``). The
       compares are balanced with the other sinks.
     - Sign-off slack in bist mode at the slow corner, the clock_tree
       script, and the bench run ``bist``, which catches a ring and a
       partition SRAM fault through the TAP. In run t9 bist mode meets
       setup with +1.118 ns at the slow corner, the ring SRAMs' reads into
       the rebinner included, and the clock tree passes. In run t10 it met
       setup with +0.400 ns, on the ring SRAM u_ring3 read into its March
       compare register, under the release target of +0.5 ns. From run t11
       the flow places the compare registers at their SRAM pins, and in run
       t12 (release 1.3) bist mode meets setup with +0.726 ns at the slow
       corner, the worst path inside the rebinner; the ring reads into the
       compare registers keep +1.368 ns or more, timed with the functional
       constraints in an OpenSTA session on run t12's sign-off netlist and
       SPEF (``runs/zbp_top_t12.rst``). ``bist`` passes on the
       RTL in every sign-off and, through ``make bist-netlist``, on the
       routed netlists of runs t9, t10 and t12.
   * - C1
     - The plan said that view sinks are balanced with the difference of the
       muxes' arrivals under tck, but not which arrivals. Read as arrivals
       from the mux outputs, a view sink would sit P_c - P_v from a core
       sink under tck, P_c and P_v being the port-to-mux delays.
     - high
     - The plan now gives the mapping a_v - V0 + V1 - C1 + C0, with the
       ports' arrivals at the muxes' functional inputs, which makes the tck
       arrivals equal, and the same for the TAP's registers.
     - Sign-off hold and port skew in the shift mode, and the clock_tree
       script in the shift mode. Run t9: shift hold and the tck port skew
       pass in sign-off and in flat timing; tck reaches all 16,059 sinks
       within 0.517 ns at the slow corner. The misses of run t6 into the
       TAP's synchronizers and on the scan inputs were fixed by the ECO's
       synchronizer delay cells and input margins (``runs/zbp_top_t7.rst``).
   * - C2
     - The balance adds delay only and its target is the latest sink, so a
       group that comes late (run t1 had the south ring SRAMs 0.8 ns late)
       raises every other group with it past 5.1 ns.
     - high
     - The balance reports its latest sink against the plan's 4.7 ns at each
       step. A late group is not pulled back in: the fix is to rebuild the
       tree there, which no run has needed so far.
     - The flat insertion in the clock_tree script. Run t9: latest sink
       4.52 ns on placement parasitics and 4.87 ns on extracted wires in the
       ECO; flat insertion 4.904 ns at the slow corner, passing.
   * - C3
     - Chains above clock gates run while the gates are closed, and a chain
       above a disabled partition's branch gate runs in the slow-belt mode.
     - medium
     - The branch gates count as roots, so each partition's chain sits
       between its gate and its pin. Chains above unit gates stay, because
       sharing them cut the top's chains from 2,626 to 636 buffers at the
       tree stage.
     - The idle and partial-load power check. Runs r10 and t9: idle 9.3%
       and partial load 59.9%, passing.
   * - C4
     - The balance reads the slow corner only, so a chain of buf_2 against a
       trunk of buf_16 and long wires can spread at the fast and typical
       corners.
     - medium
     - The skew is measured at all three corners on the extracted run, and
       the typical-corner claim rests on that measurement.
     - The clock_tree script at slow, typical and fast. Run t9: 0.422,
       0.327 and 0.243 ns, passing.
   * - C5
     - With 5% OCV on unshared chains, a pair that diverges at the root adds
       about 0.42 ns if the skew were measured on derated arrivals.
     - medium
     - The plan states the measure: the mean of early and late arrival,
       without the derates, which sign-off's setup and hold carry.
     - The clock_tree script's definition in ``scripts/flat_timing.tcl``.
   * - C6
     - One chain buffer adds 0.10 to 0.12 ns, so the 0.05 ns split of the
       image port pass cannot be met, and the pass can move other registers
       on a shared leaf.
     - low
     - The plan states the step and the effect. The pass stays, because the
       port registers otherwise span several groups.
     - Sign-off port skew on core_clk. Run t9: sign-off's clocks check
       passes, port skews within their limits.
   * - C7
     - The insertion at the image port registers, which the DRAM controller
       must match, is not published per corner.
     - low
     - ``doc/integration.rst`` gives it at each corner from the final run.
     - ``doc/integration.rst``, Clocks.

Power review
------------

Reading the power figures of release 1.1 (runs r10 and t9) against the
plan's power ratios found two faults in the power analysis and the image
path (P1, P2) and too little room in the partial-load figure (P3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Idle standard-cell power is 9.3% of full load, where the plan
       expects about 2%. Clock trees take 6.50 of the 7.24 mW, 5.23 mW of it
       inside the four partitions, although the root gate is closed in idle
       and every branch gate closes while part_active, cfg_wake and
       bist_wake are low. A gated partition takes 1.44 mW in partial load.
     - high
     - The power analysis defined a clock on each level's clock ports, and
       OpenSTA gives every pin of a defined clock's network that clock's
       rate, whatever the simulation shows. A partition's tree was therefore
       counted at 85 MHz while its clock pin at the top stood still. The
       activity is now read in a session with no clock, and the applied
       activity of the probe nets (clock ports, first tree stages, every
       clock gate's output, the partitions' clock pins) is listed beside
       the simulation's toggle counts (``scripts/power_report.tcl``,
       ``scripts/power_run.py``, checked by ``scripts/power_check.py``).
     - The power check on the bench's ``idle`` and ``partial`` runs, with
       its probe table, in release 1.2 (runs r11 and t10): none of 1,146
       probe nets differs from the simulation, no clock below the root gate
       or a closed branch gate toggles in idle, and idle cell power is 2.3%
       of full load, a gated partition 0.06 mW (``runs/zbp_top_t10.rst``).
       The check fails on ``tests/faults/power_probe_clock.json``.
   * - P2
     - In partial load the top's own cells take 22.57 mW, against 23.33 mW
       at full load. ``u_img_in`` alone takes about 7.0 mW, because every
       stage of its ten-stage pixel-pair delay line loads a 64-bit word in
       every cycle of the image phase. In idle the top's tree outside the
       units takes 0.86 mW, since the four branch gates hang on the ungated
       root clock.
     - medium
     - The delay is a ring of ten entries, each written once and read
       once, so that one entry is clocked a cycle (``rtl/zbp_img_in.sv``).
     - The power breakdown by unit and kind at full, idle and partial
       load, and the clock_tree script at every corner, in release 1.2
       (runs r11 and t10): ``u_img_in`` falls from 7.01 to 5.15 mW and the
       top's tree outside the units from 9.17 to 6.77 mW at full load, by
       the corrected method (``runs/zbp_top_t10.rst``). The branch gates
       still hang on the ungated root clock, for the reason given there.
       The clock_tree script passes in run t10: 4.252 to 4.835 ns at the
       slow corner, skew 0.583, 0.314 and 0.213 ns.
   * - P3
     - Partial-load power of 59.9% against the 60% limit, on a zero-delay
       estimate at the typical corner, leaves no room for the difference
       between the estimate and silicon.
     - medium
     - Partial-load power is to reach at most 57% through P1 and P2,
       without raising full-load power.
     - The power check, and ``make signoff`` in release 1.2 (runs r11 and
       t10): partial load 56.8% of full load, with full load at 143.95 mW
       against run t9's 148.35 mW.

Layout readiness review
-----------------------

Reading release 1.3 (runs r12 and t12) as a block to be handed to chip
integration, with a metal-only change to follow on its routed databases,
found four gaps in the layout (T1 to T4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Neither level holds a spare cell. A logic fix found after the masks
       are made (one missing gate in the image adder's enable, say) can only
       be made by a new placement, so every base layer changes. Inside
       ``zbp_part`` the same fix must reach all four placed copies.
     - high
     - Clusters of 24 spares (inverters, buffers, NAND2, NOR2, NAND3,
       AOI21, OAI21, XOR2, XNOR2, MUX2 and two ``sg13g2_sdfrbpq_1``, a clock
       gate in every fourth) in every standard-cell area of both levels,
       placed after global placement and before the tree and routing, with
       inputs tied low by the cluster's own tie cells and outputs open,
       named ``spare_NNN_*`` (``flow/common/spares.tcl``, plan section
       Spare cells). The own checks leave them out by name. Sign-off's
       structure check finds nothing in them, so no allowance was added.
     - Release 1.4, runs r16 and t19 (one ``make signoff`` on commit
       ad9d823): ``make check-spares`` passes on both routed databases,
       1,092 spares in 45 clusters in the partition (5.21%, farthest cell
       134.8 um) and 3,905 in 161 clusters in the top (9.32%, 133.7 um).
       Both levels sign off with them, ``--release`` too. In the first
       build, runs r15 and t17 (commit b685f31), sign-off's extraction of
       one spare tie net, ``spare_065_tie_3``, parted at one point of its
       wire and the top's parasitics item failed
       (``runs/zbp_top_t17.rst``); the ECO's tie mend (commit d14d3e0)
       moves one load gate of such a net to another tie of its cluster,
       and in run t19 the net extracted whole
       (``runs/zbp_top_t19.rst``). The metal-only change that would use
       the spares has not been made.
   * - T2
     - The rows are filled with plain filler cells only, because decap
       cells broke the kit's rule M1.b when they were added after routing.
       Both levels have no decoupling capacitance beyond the cells' own,
       with 143.6 mW switched at 85 MHz.
     - medium
     - Decap cells before detailed routing, where the static drop is
       highest, 500 pF in the partition and 1.5 nF in the top, about a
       third of the free sites (``flow/common/decap.tcl``). The plan's
       section Decoupling capacitance gives the cells, area and charge.
     - Runs r16 and t19: 312 pF in the partition (9,272 cells) and
       1,139 pF in the top (33,558 cells) after the gap to logic, with
       sign-off's drc, grid, routing and LVS passing at both levels, and
       both levels signed off. In the top, ``insert_decap`` had placed 719
       decap cells over logic cells (runs t13 and t14); commit 6c47a21
       removes them.
   * - T3
     - Supply current density is not checked. Sign-off's ir judges the
       static drop and writes each grid segment's current, but not the
       technology LEF's DC current density per layer and via.
     - medium
     - ``make check-current-density`` holds every wire segment and via of
       both levels at 1.25 times full load (scale 1.5628) against the
       LEF's limits, and fails on four broken inputs
       (``make check-current-density-faults``).
     - ``make check-current-density`` passes on release 1.3's sign-off
       folders (runs r12 and t12), worst ratio 0.260 on a cell's Metal1
       supply pin, and fails on each of its four broken inputs. On release
       1.4's folders (runs r16 and t19) it passes in ``make signoff``,
       worst ratio 0.278 in the partition and 0.260 in the top, both on a
       cell's Metal1 supply pin (``runs/zbp_top_t19.rst``).
   * - T4
     - Run t12's ECO inserted 292 hold buffers, starting from -0.478 ns on
       the scan data pin of a geometry-table register, with many later
       endpoints on the moved compare registers' scan data pins. The cause
       was not traced.
     - low
     - The -0.478 ns start is the head of chain 9, timed only by the ECO's
       own scan_in margin. The buffers come from the stitch: it ordered
       flops by distance alone, so 5,894 of the top's 7,542 hops ran from a
       flop under one clock gate to one under another, which share only the
       tree above both gates. The top's stitch now counts such a hop 100 um
       longer (``ZBP_SCAN_BRANCH_DISTANCE``, ``doc/scan.rst``). Run t10's
       figure of 2 in the plan is not supported by a surviving log; runs t6
       to t9 inserted 266 to 331 in their ECOs.
     - Runs t13 and t14: the tree's hold buffers fell from run t12's 1,638
       to 740 and 730, with 701 to 711 gate changes in the top's chains.
       Runs t17 and t19 (release 1.4): 730 hold buffers at the tree, 172 on
       the global routes and 63 in the ECO, against run t12's 1,638, 204
       and 292; the ECO's own worst hold +0.10 ns with no mend cell needed,
       and sign-off's hold +0.084 ns in run t19. ``make check-scan-chains``
       passes on t19's routed netlists, all 12 chains.

Release 1.5 review
------------------

Reading release 1.4 (runs r16 and t19) against the requirements found three
open items (U1 to U3). The plan for release 1.5, a metal-only revision of
the top, was then read once against the requirements, the specification,
the RTL that it touches, run t19's record and sign-off's notes on frozen
designs, and five faults were fixed in it before any ECO run (E1 to E5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The IR drop shares in the sign-off limits (0.5% and 1.1%) were set
       as if sign-off's workload drew full load. It draws 1/1.25 of it, so
       the shares could pass 2.5% at 1.25 times full load against the
       requirement's 2%.
     - medium
     - The limits hold 0.4% in a partition and 0.88% in the top at
       sign-off's power, 1.28% together, which is 2% at 1.25 times full
       load (plan, IR drop).
     - Sign-off's ir at both levels with the new limits: Runs r17 and r18: the partition's ir passes at 0.072% against
       0.4%. Runs t20 and t21: the revised top's ir passes at 0.601%
       against 0.88%. The ir_shares row is gone from ``signoff/pending``.
   * - U2
     - The plan's split of the flat clock budget is missed at the slow
       corner (the partition's mean insertion 1.474 ns against 1.4 ns, the
       top's own spread 0.363 ns against 0.30 ns), while the flat figures
       (4.726 ns, 0.365 ns) meet 5.1 and 0.7 ns.
     - low
     - Stays open while the clock tree is frozen. The top's early sinks
       are traced as an analysis in release 1.5's record, and the trees
       are to be rebuilt to their shares at the next full layout.
     - Run t21's record (Clock shares) traces the top's early sinks: the
       ring SRAMs' planned 0.3 ns lead and the image input unit's delay
       ring and FIFO (1,680 flops from 4.363 ns), against the rebinner's
       latest at 4.725 ns. ``signoff/pending`` lists it as clock_shares.
   * - U3
     - Eight mutants survive (partition 6 and 106, top 0, 18, 26, 93, 99
       and 106), listed as seen at no port, with no new test because the
       bench was locked. Top 99 is visible with a core reset between a
       pass start and its copy, and top 18 and 26 are power faults that
       requirements 6 and 8 make functional.
     - medium
     - A better test for each that a bench can see, and a written reason,
       after an attempt, for each that none can (``doc/checks.rst``,
       Mutants).
     - ``--only mutants`` at both levels before and after
       (``doc/checks.rst``, Mutants): top 99 is caught by ``reset_core``'s
       root gate check, and the other survivors are listed with the trial
       that saw them and the reason no port does.
   * - E1
     - The frozen table listed the layers that change. Sign-off fails
       every listed layer whose wires change, so each rerouted net would
       fail it, and nothing would hold the supply grid's layers.
     - high
     - ``layers`` lists what must stay: TopMetal1, TopMetal2, TopVia1 and
       TopVia2. nets_rerouted reports the rest
       (``signoff/zbp_top_eco.toml``).
     - Runs t20 and t21: sign-off's frozen passes with TopMetal1,
       TopMetal2, TopVia1 and TopVia2 unchanged and 145 nets rerouted.
       Run t20's first trial, with the router held to Metal5, changed
       TopMetal1 and was set aside.
   * - E2
     - The top's ECO repairs antennas with repair_antennas, which inserts
       diodes. Release 1.4's ECO needed diodes on 11 nets, and the new
       nets could reach spare inputs up to 150 um away. A diode is a new
       cell, so base_layers would fail.
     - high
     - ``flow/zbp_top/revision.tcl`` checks antennas on the new global
       routes, repairs them with jumpers only (``repair_antennas
       -jumper_only``) and stops on any antenna left after detailed
       routing, and on any change of the cell count.
     - Runs t20 and t21: no antenna on the new global or detailed
       routes, so no jumper was needed; sign-off's antenna passes and
       frozen gives cells_added 0.
   * - E3
     - The connection list was to come from a comparison of the old and
       new syntheses. Synthesis remaps the changed units and renames their
       gates and nets, and part of the change is pin moves on existing
       cells, which a spare list does not express.
     - high
     - ``eco/connections.txt`` is written by hand on release 1.4's
       netlist: one spare ``sg13g2_mux2_1`` drives the parser's ready from
       the old ready or from no-pass-and-no-reload by the table address,
       and four pin moves swap the capture gates of IDCODE bits 28 and 29.
       Inside ``zbp_cfg`` the write enables and the set term of STATUS bit
       1 stay as they are, because a table address never meets the other
       hold terms. ``make eco-route`` proves the patched netlist equal to
       the revised RTL with sign-off's equiv and rtl before any wire is
       touched, and stops if either fails.
     - Runs t20 and t21: the proof passed before routing (equiv 16 s,
       rtl 147 s in t21), and sign-off's equiv and rtl pass on the ECO's
       netlist. A list without the IDCODE moves failed equiv on
       ``u_tap.dr[28]`` and ``u_tap.dr[29]`` (run t20).
   * - E4
     - The locked bench held the IDCODE as a constant, so the revised RTL
       failed it, and the revision's behaviour had no bench run.
     - medium
     - The revised bench and model, written separately from the RTL
       patch and from the revised specification, are part of
       ``eco/release_1_5.patch``. The config run gains the held-write
       sequence (held while pending, while a reload runs and at the
       reload's last cycle, STATUS bit 1 set and cleared, core and view
       reset and BIST start with a write held, writes and a PASS queued
       behind it, IDCODE 0x2B9C0A6B), since sign-off allows twelve runs.
     - ``make eco-test`` in CI; sign-off's bench, coverage, gatesim and
       mutants on ``zbp_top_eco`` in run t21. The new ``config`` fails on
       release 1.4's RTL. In run t20 the sign-off bench read release 1.4's
       cases from the project's root, and ``+cases`` fixed it.
   * - E5
     - The spare check failed on any spare whose output was connected or
       whose input was off its tie, and read the base database, so on the
       revised top it either failed or checked release 1.4's layout.
     - medium
     - With ``TOP_VARIANT=eco`` the spare check reads the ECO's database
       and its connection list: the listed spares count as in use, by type
       and cluster, and the free ones are checked as before.
     - ``make signoff-checks-eco`` in release 1.5's ``make signoff``
       (run t21): check-spares passes with ``spare_050_mux2_1_1`` in use and
       3,904 spares free. ``make check-spares-faults`` fails each of seven
       broken connection lists.

Release 2.0 review
------------------

Reading release 1.5 (runs r18 and t21) found three items (V1 to V3). The plan
for release 2.0, the 16-angle derivative, was then read once against the
requirements, the plan, the released specification, the RTL of the
sequencer, configuration, partition, partition configuration and tree, the
flow's macro placement script, the CI and revision make files, the model's
geometry, the limits files and sign-off's notes. It found five faults and
one lesser item. Five are fixed in the plan, and one is rejected with its
reason (D1 to D6).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - This table and run t21's record said that the revised bench was
       written by another engineer than the RTL patch. What was done is
       that the bench was written separately from the RTL patch, from the
       revised specification.
     - low
     - Both documents say what was done.
     - Row E4 above and ``runs/zbp_top_t21.rst`` (Tests).
   * - V2
     - The ECO's detailed router reported 399 violations on unchanged
       wires when it restarted on release 1.4's routed database, and
       reworked 146 nets beyond the nine of the connection list, 128 of
       them clock nets. Release 1.4's tie mend showed the same with 504.
       The cause was not traced, so every metal-only change reroutes clock
       nets and remakes Metal2 to Metal5 whatever its size.
     - medium
     - A restart of detailed routing on a final database with nothing
       changed must report no violation, or its cause is named and fixed
       in the flow.
     - Closed. ``make drt-restart-part`` (``flow/common/drt_restart.tcl``)
       restarts detailed routing on the routed partition and fails on any
       violation in the first pass. On run r2's partition it failed with
       141 Metal Spacing violations, 130 of them beside clock wires; with
       the clock tree's non-default rules taken off, the same restart on
       run r3's identical partition met none. The antenna rounds, the tie
       mend and the check now take those rules off before they restart
       (``zbp_restart_rules_off`` in ``flow/common/eco_route_args.tcl``),
       and the check passes with 0 on run r3 (``runs/zbp_part_a4_v2.rst``).
   * - V3
     - The README's Status section repeated the history of every release
       over about 120 lines, so the signed-off state and what is open were
       hard to find.
     - low
     - Status says what main builds and signs off and what is open, in a
       few paragraphs. Each release's history stays in its row of the
       Releases table and in its run records.
     - ``README.md``.
   * - D1
     - The model's workload geometry (a 50 degree fan at one degree a view)
       needs 50 + P held slots for a pass of P adjacent angles, 62 for 12
       angles and 66 for 16. The ring holds 64 and is not written during a
       reload, so angles 14 and 15 would read slots 0 and 1, which hold
       other views, and nothing flags it.
     - high
     - The specification states the bound P + F of at most 64, with F the
       fan's span in views, so F of at most 48 for 16 angles (Zelkova-BP
       interface, The ring). The derivative's workload and cases use
       geometries that fit. The integration notes say that a wider fan
       runs 12 angles on three partitions and gains nothing.
     - The derivative's ``workload`` run: a 48 degree fan, so its 16-angle
       passes are at the bound (P + F = 64), with FIGURE pass_angles 16 and
       reload_cycles 8,202. The case generator fails a case in which an
       angle reads a slot outside its fan, and fails on the 50 degree fan
       with 16 angles (angle 14 reads slot 0 for view 64).
   * - D2
     - Four R90 strips side by side leave about 24 um of logic column a
       slice once the 10.08 um halos are counted, and a mirrored pair
       48.5 um. Each column must carry about 137 nets a slice past its
       south end and about 233 hold delay cells a SRAM, where the released
       62 um columns were already congested (run r13).
     - high
     - A 2 x 2 block: two R90 strips stacked on each side, pin edges
       facing a central column of about 520 um that holds the slices'
       logic and the tree, and a south band of about 300 um for the port
       registers and configuration.
     - Trial p1 of ``zbp_part_a4`` (``runs/zbp_part_a4_p1.rst``): a
       544.98 um column, no global route overflow, Metal5 at 1.1%, placed
       setup +0.68 ns on the flow's constraints, and run r1 to GDS with
       SIGNOFF PASS.
   * - D3
     - Once release 1.5's revision is merged into ``rtl/``, main's
       ``make ci`` fails (its patch no longer applies) and ``make signoff``
       fails (the rebuilt base no longer matches release 1.4's digest, and
       the connection list names release 1.4's gates). A git worktree of
       3bc0067 needs history that a shallow clone lacks.
     - high
     - The patch, base rebuild, base figures and ECO stages leave main's
       ``make ci`` and ``make signoff``. ``make release`` rebuilds a named
       release from its commit in a worktree under ``build/release`` and
       stops with a message in a shallow clone.
     - CI on main after the merge (``make ci`` on a clean clone of
       7c67039 passed in 9.5 minutes). ``make release`` in a full clone
       through release 1.5's first stage, and in a shallow clone, where it
       stops with its message (``runs/release_1_5_rebuild.rst``).
   * - D4
     - The released integration notes told software to read the IDCODE's
       version field. A driver for part 0xB9C0 that reads only the version
       takes 0x1B9C1A6B (version 1) for release 1.4, programs angles 0 to
       11 and ENABLE 0xF, and angles 12 to 15 keep their resets, so each
       adds its row's sample 0 to every pixel of every pass.
     - medium
     - The specification and the integration notes say that the part
       number in bits [27:12] tells the products apart and is read first,
       and that the version tells the revisions of one product apart. The
       derivative keeps version 1 of its own part.
     - The bench reads each product's IDCODE through the TAP and reports
       the part number first (0x2B9C0A6B and 0x1B9C1A6B); a copy of the
       derivative's top with the 12-angle part number fails ``bist``,
       ``reset_tap`` and ``config``. Zelkova-BP integration, Telling
       products and revisions apart.
   * - D5
     - With ``ANGLES`` = 4 the partition synthesized to 20,112 cells, 5.9%
       over the requirements' 19,000 for four angles, which the plan once
       gave as the reason to stay at three.
     - rejected
     - The requirements' cell figures are estimates, and they accept three
       or four angles. The derivative's planned size is corrected to its
       count, nothing is added or cut to move it, and the limit of 38,000
       cells (twice the estimate) holds.
     - The first synthesis count in the plan (The 16-angle derivative,
       Sizes): 20,155 cells, 6.1% over the estimate.
   * - D6
     - ``zbp_seq`` numbered a partition's angles 3p + s with a last slice
       of 2, so with four angles partition angles 12 to 15 would never be
       reloaded. The plan said that the top changes only in its angle
       registers and decode.
     - medium
     - The sequencer's reload order and angle numbering follow ``ANGLES``
       (4p + s, last slice 3).
     - The derivative's bench runs, in which every angle's row reaches the
       pixels (the case generator fails a workload or partial pass in which
       an angle adds nothing). A copy of the sequencer with the old 3p + s
       numbering fails ``workload``, ``partial`` and ``edges``. Sign-off's
       mutants at ``zbp_top_a4`` catch 27 of 30 and 18 of 20.
