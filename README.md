# Zelkova-BP

Zelkova-BP is the rebinned parallel-beam backprojector of a helical
baggage-CT reconstruction processor, in IHP SG13G2 at 85 MHz. Filtered fan
views arrive on a 32-bit AXI-Stream into a ring of 64 views held in four
2048x64 SRAMs. The rebinner turns them into parallel rays, one sample a
cycle, and four copies of one hardened partition backproject twelve angles a
pass into a running 512 x 512 image that streams in and out beside the DRAM
controller. The design is one top level, `zbp_top`, and the partition
`zbp_part`, placed four times: 85,440 cells at first synthesis and 16 SRAMs.

![zbp_top_eco routed, run t21 (release 1.5): the ring SRAMs at the south-west corner, the four partitions along the north edge, the top's own cells in the south band, the ECO's cells in red, the nets of its connection list in blue and the other rerouted nets in teal](runs/zbp_top_t21.png)

The specification is `doc/interface.rst` (ports, packets, registers and
arithmetic) and `doc/plan.rst` (structure, pipelines, floorplan and budgets).
The review findings and the runs that cover them are in
`doc/design_review.rst`, the chains in `doc/scan.rst` and the project's own
checks in `doc/checks.rst`.

## Status

**Release 1.5 is the signed-off state.** It is a metal-only revision of
`zbp_top` on release 1.4's base layers: a geometry table write that meets a
pending pass or a running reload is now held, and the link stalls, instead
of being dropped; STATUS bit 1 becomes table_write_held; and IDCODE reads
0x2B9C0A6B (`doc/interface.rst`, Revisions, and `doc/integration.rst`,
Telling the revisions apart). One `make signoff` from a clean clone of
commit 3bc0067, placed beside the project's checkout with `build/` a link
to an empty folder, rebuilt release 1.4's levels, found the rebuilt top
equal to release 1.4's layout figures and DEF digest (`make base-figures`),
applied `eco/release_1_5.patch` to a copy of the tree and ran the ECO. It
gave SIGNOFF PASS at the partition (run r18, 29 checks,
`runs/zbp_part_r18.rst`) and at the revised top `zbp_top_eco` (run t21, 31
checks with frozen, equiv and rtl passing, `runs/zbp_top_t21.rst`), wrote
the views and ran the own checks on the revised top (all passing, `make bist-netlist` reading IDCODE 0x2B9C0A6B through the TAP), and ended with status 0 after 3 hours 14 minutes.
`signoff run --release` gave SIGNOFF PASS at the partition (30 checks) and
SIGNOFF PASS (32 checks) at the revised top.

The revision uses one spare cell, `spare_050_mux2_1_1`, and moves five pins
of existing cells (`eco/connections.txt`), proved equal to the revised RTL
by sign-off's equiv and rtl before any wire changed. Sign-off's frozen group
gives cells_added, cells_removed, cells_resized and cells_moved all 0 and
145 nets rerouted, with TopMetal1, TopMetal2 and their vias unchanged; the
changed masks are Metal1 (via landings), Via1 to Via4 and Metal2 to Metal5.
The router reworked 146 nets beside the nine that the list touches,
128 of them clock nets, to clear violations that it reports on the
unchanged wires when it starts again; this cause was not traced. The top's setup slack is +0.669 ns and
its hold slack +0.084 ns, flat timing gives +0.446 ns and +0.010 ns, and
the flat clock tree 4.360 to 4.725 ns with 0.365 ns of skew at the slow
corner. The IR drop limits now hold the requirement at sign-off's power
(0.4% and 0.88%): 0.072% and 0.601%. Power at full load is 143.46 mW, idle 2.1% and partial load 56.8% (estimates), against release targets of 149.83 mW, 4% and 57%. `signoff/pending` lists
what is open: the plan's split of the flat clock budget (clock_shares),
which a frozen tree cannot change.

Release 1.4 was signed off before it. One `make signoff` from a clean
clone of commit ad9d823, placed beside the project's checkout so that
sign-off's lock check compared the locked files, with `build/` a link to
an empty folder, rebuilt both levels to GDS with their spare clusters and
decap and ended with status 0: SIGNOFF PASS at the partition (run r16, 29
checks, `runs/zbp_part_r16.rst`) and at the top (run t19, 30 checks,
`runs/zbp_top_t19.rst`), all 28 views written and every own check passing,
flat timing, the flat clock tree and the new supply current density check
included. `signoff run --release` then gave SIGNOFF PASS at the partition
(30 checks) and at the top (31 checks), and `make bist-netlist` passes on the
release's netlists. The top's setup slack is +0.668 ns and its hold slack
+0.084 ns (partition +1.080 and +0.060 ns), against the release targets of
+0.5 and +0.025 ns; flat timing gives +0.446 ns and +0.010 ns.

Release 1.4 readies the layout for a metal-only change. Every
standard-cell area of both levels holds clusters of spare cells, 3,905 in
the top's 161 clusters and 1,092 in each partition's 45 (9.32% and 5.21%
of the level's functional cells), every functional cell within 134.8 um of
a cluster; their inputs are tied low and their outputs open, and the own
checks leave them out by name. Decap cells stand in the free rows before
detailed routing, 1,139 pF in the top and 312 pF in each partition.
`make check-current-density` holds every supply segment and via against
the technology LEF's limits at 1.25 times full load, worst ratio 0.278.
The top's scan chains are now stitched by clock gate, which removed the
cause of release 1.3's hold buffers (`doc/design_review.rst`, T4): they
fell from 1,638 to 730 at the tree and from 292 to 63 in the ECO. The first build, on commit b685f31 (runs r15 and
t17), failed the top's parasitics item on one spare tie net whose
extraction parted; the ECO now mends such a net (commit d14d3e0).
Power at full load is 143.46 mW with the spares' and decap's leakage
counted, idle 2.1% and partial load 56.8%, against release targets of
149.83 mW, 4% and 57%. `signoff/pending` lists what is open.

Release 1.3 passes sign-off at both levels, and every own check passes.
One `make signoff` from a clean clone of commit 0e7b7ac, placed beside the
project's checkout so that sign-off's lock check compared the locked files,
with `build/` a link to an empty folder, rebuilt both levels to GDS and
ended SIGNOFF PASS at the partition (run r12, 29 checks passing,
`runs/zbp_part_r12.rst`) and at the top (run t12, 30 checks passing,
`runs/zbp_top_t12.rst`), wrote all 28 views and passed every own check,
flat timing included, with status 0. `signoff run --release` then gave
SIGNOFF PASS at the partition (30 checks) and at the top (31 checks). The
top's setup slack is +0.726 ns and its hold slack +0.054 ns, against the
release targets of +0.5 and +0.025 ns, and `signoff/pending` is empty.

Release 1.3 closes the two items that release 1.2 left open. The ring March
engines' compare registers now stand at their ring SRAM pins, behind the
rebinner's capture registers, which took run t10's worst path (+0.400 ns)
to +1.551 ns. The top's ECO gives the scan_en port hold margin, and puts a
delay cell ahead of each of the view FIFO's output register inputs, a
scan-capture crossing that the functional repair cannot see; run t11, the
first clean build with the placement change, passed sign-off but missed
flat hold there by 0.008 ns (`runs/zbp_top_t11.rst`).

Release 1.2 corrected the power estimate and took power out at its causes:
the power session no longer counts a gated partition's tree at the clock
rate, the image delay is a ring of ten entries, and the top's VSS grid has
the channel straps that the partitions' halos had cut. In release 1.3 idle
power is 2.1% of full load and partial load 56.8%, against release targets
of 4% and 57%.

Figures below come from the runs named in each row. Power figures are
estimates at the typical corner, with SRAM power from the SRAMs'
typical-only Liberty.

## Targets

| Requirement | Target | Measured | Source |
|---|---|---|---|
| 1. Core clock, slow corner, 0.35 ns uncertainty, 5% OCV | 11.76 ns | zbp_part setup +1.080 ns, hold +0.060 ns; zbp_top_eco setup +0.669 ns, hold +0.084 ns, in func, shift and bist at every corner (release targets +0.5 and +0.025 ns); flat setup +0.446 ns, hold +0.010 ns in every mode | sign-off and `make flat-timing`, runs r18 and t21 |
| 2. Modes func, shift, bist; full scan; BIST on the netlist | all three timed; every flop on a chain; BIST shown on the netlist | all three modes timed by sign-off at both levels; all 12 chains shift on the revised netlist (run t21); `make bist-netlist` passes on run t21's netlists and reads IDCODE 0x2B9C0A6B | `signoff`, `make check-scan-chains`, `make bist-netlist` |
| 3. Pin edges | view west, image east, test south | as planned; frozen ports, pins and pin order unchanged by the revision; floorplan check passes on the revised top | floorplan check and sign-off frozen, run t21 |
| 4. Outlines | zbp_part 1:2 at 52%, zbp_top 2:1, channels at most 40 um | 841.92 x 1,683.84 um (1,417,658.57 um2); 5,236.80 x 2,618.40 um (13,712,037.12 um2), 39.84 um channels | `doc/plan.rst`, locked goals |
| 5. Static IR drop at 1.25 x full load | 2% (0.4% partition, 0.88% top at sign-off's power) | zbp_part 0.072%, zbp_top_eco VSS 0.565%, VDD 0.601%, with each partition's 25.12 mW counted; 1.05% together at 1.25 x full load (`doc/plan.rst`, IR drop) | sign-off ir, runs r18 and t21 |
| 6. Idle standard-cell power | at most 15% of full load (release target 4%) | 2.1% (1.54 of 73.13 mW, estimate) | `make check-power`, run t21 |
| 7. Partial-load power | at most 60% of full load (release target 57%) | 56.8% (81.44 of 143.46 mW, estimate) | `make check-power`, run t21 |
| 8. Clock gating; SRAM enables | 90% of flops gated; no enable without access | zbp_part 98.6%, zbp_top 98.6%, all 99.4%; every enable proof holds on the revised top | `make checks`, run t21 |
| 9. Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 4.360 to 4.725 ns; skew 0.365 ns (slow), 0.246 ns (typical), 0.180 ns (fast); the plan's split between the levels is missed at the slow corner (partition 1.474 ns against 1.4 ns, the top's own spread 0.365 ns against 0.30 ns), listed in `signoff/pending` | `make check-clock-tree`, run t21 |
| 10. Coordinate to partial sum | at most 11 cycles, equal in all partitions | 10 cycles, held by an RTL assertion | rtl/zbp_top.sv, every bench run |
| Reload per 12 angles | at most 6,200 cycles | 6,154 | bench run `workload` |
| Image row | 256 cycles | 256.00 | bench run `workload` |
| Coverage | 90% of lines and branches | passes at both levels, on the revised RTL and bench at the top | sign-off coverage, runs r18 and t21 |
| Full-load power (release 1.2 and on) | at most 1% over run t9's 148.35 mW | 143.46 mW, the spares' and decap's leakage counted | `make check-power`, run t21 |

The table gives release 1.5's figures (runs r18 and t21), the signed-off
state. Release 1.4's (runs r16 and t19) are in their run records: setup
+0.668 ns and hold +0.084 ns at the top, flat insertion 4.360 to 4.726 ns
with 0.365 ns of skew, 143.46 mW at full load.

## Use

Tools: the machine's `signoff` command, which is the project's sign-off;
Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off. The
project's own scripts check what `signoff` does not measure: scan shift,
unknown outputs after reset, clock gating, SRAM enables, the power ratios,
supply current density, the spare cells, and timing and clock insertion
flat across the hierarchy.

| Command | What it does |
|---|---|
| `make test` | runs the twelve bench runs on the RTL |
| `make model` | regenerates `tests/cases` from the reference model |
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition's flow through placement, early constraint checks at both levels, the partition's floorplan check and scan shift |
| `make place` | both levels through placement |
| `make abstract-part`, `make final-top` | the partition to GDS with its views, then the top to GDS, through an ECO on its routed database |
| `make views` | the hand-off views of both levels in `build/views` (`doc/integration.rst`, Views) |
| `make bist-netlist` | memory BIST through the TAP on the final routed netlists |
| `make checks` | the project's own design checks on the latest netlists, supply current density on the sign-off folders and the spare cells of the routed databases |
| `make flat-timing`, `make check-clock-tree` | flat timing and clock insertion across the hierarchy, from both sign-off folders |
| `make eco-tree`, `make eco-test` | release 1.5: applies `eco/release_1_5.patch` to a copy of the tree in `build/eco`, and runs the revised bench there |
| `make eco-final` | release 1.5's ECO: the connection list on a copy of release 1.4's routed top, the proof against the revised RTL, the incremental route and the flow variant `eco` to GDS |
| `make base-figures` | compares the rebuilt release 1.4 top with `runs/zbp_top_base_figures.txt` |
| `make signoff-checks-eco`, `make signoff-top-eco` | the own checks and sign-off of the revised top (`signoff/zbp_top_eco.toml`) |
| `make signoff` | rebuilds release 1.4's levels from a clean checkout, checks the rebuilt top's layout figures, runs release 1.5's ECO, runs `signoff` on the partition and the revised top, writes the views and runs every own check on the revised top; 3 hours 14 minutes for runs r18 and t21 |

`.ci/run` installs what is missing and calls `make ci`. `build/` holds every
result and may be a link to a cache folder.

## Releases

| Release | Commit of its figures | zbp_part | zbp_top | Open items |
|---|---|---|---|---|
| 1.0 | b271f7a (runs r9 and t6) | SIGNOFF PASS, 29 checks | not signed off: slack open, DRC and LVS unfinished when recorded | setup -0.0006 ns on 1 endpoint; shift hold -0.142 ns on 9 and -0.054 ns on 14; flat timing setup -0.054 ns and shift hold -0.237 ns; no clean-checkout `make signoff` |
| 1.1 | fad71b8 (runs r10 and t9, one `make signoff` from a clean checkout) | SIGNOFF PASS, 28 checks (lock not applicable in the clone; `signoff lock` passes in the checkout) | SIGNOFF PASS, 29 checks (the same) | none in `signoff/pending` |
| 1.2 | 8a4ce19 (runs r11 and t10, one `make signoff` from a clean clone beside the checkout) | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 checks | top setup +0.400 ns against the release target of +0.5 ns; flat shift hold -0.057 ns on 4 endpoints; the top's slow and fast timing views not written by the run (`signoff/pending`, `runs/zbp_top_t10.rst`) |
| 1.3 | 0e7b7ac (runs r12 and t12, one `make signoff` from a clean clone beside the checkout; every own check passes) | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 checks | none in `signoff/pending` |
| 1.4 | ad9d823 (runs r16 and t19, one `make signoff` from a clean clone beside the checkout; every own check passes) | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 checks; `make bist-netlist` passes | the locked IR shares misstate the requirement; the plan's split of the flat clock budget between the levels is missed at the slow corner, within the flat limits (`signoff/pending`, ir_shares and clock_shares) |
| 1.5 | 3bc0067 (runs r18 and t21, one `make signoff` from a clean clone beside the checkout; release 1.4's top rebuilt unchanged; every own check passes on the revised top) | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks | `zbp_top_eco`: SIGNOFF PASS, 31 checks, frozen (0 cells changed, 145 nets rerouted), equiv and rtl passing; `--release` SIGNOFF PASS, 32 checks; `make bist-netlist` reads IDCODE 0x2B9C0A6B | the plan's split of the flat clock budget between the levels is missed at the slow corner, within the flat limits, and the tree is frozen in a metal-only revision (`signoff/pending`, clock_shares); the ECO's router reworked about 145 nets beside the nine it touches |

Release 1.5 passes sign-off at the partition and at the revised top from one
`make signoff` on commit 3bc0067, which rebuilt release 1.4's layout
unchanged and ran every own check on the revision (runs r18 and t21). Its
first trial, run t20 in the project's checkout, found that the detailed
router held to Metal5 changed a TopMetal1 wire, and that sign-off's bench
read release 1.4's cases; both were fixed before the release.
Release 1.4 passes sign-off at both levels from one `make signoff` on
commit ad9d823, whose own checks all passed and which wrote all 28 views
from runs r16 and t19. Its first build, on commit b685f31 (runs r15 and
t17), signed off the partition but failed the top's parasitics item on one
spare tie net's extraction, and an attempt before it on commit b937994
(runs r14 and t14) stopped in the top's detailed routing. Release 1.3 passes sign-off at both levels from one `make signoff` on
commit 0e7b7ac, whose own checks all passed and which wrote all 28 views
from runs r12 and t12. Release 1.2 passed sign-off at both levels from one
`make signoff` on commit 8a4ce19, whose own checks passed but for flat
timing's shift-mode hold, and wrote all views but the top's slow and fast
timing views. Release 1.1's figures rest on the power
session that counted gated partitions' trees at the clock rate (9.3% idle,
59.9% partial); by the corrected method its run t9 gives 2.0% and 58.0%.
Release 1.0 is not signed off.
