# Zelkova-BP

Zelkova-BP is the rebinned parallel-beam backprojector of a helical
baggage-CT reconstruction processor, in IHP SG13G2 at 85 MHz. Filtered fan
views arrive on a 32-bit AXI-Stream into a ring of 64 views held in four
2048x64 SRAMs. The rebinner turns them into parallel rays, one sample a
cycle, and four copies of one hardened partition backproject twelve angles a
pass into a running 512 x 512 image that streams in and out beside the DRAM
controller. The design is one top level, `zbp_top`, and the partition
`zbp_part`, placed four times: 85,440 cells at first synthesis and 16 SRAMs.

![zbp_top routed, run t9: the ring SRAMs at the west, the four partitions along the north edge and the top's own cells in the south band](runs/zbp_top_routed.png)

The specification is `doc/interface.rst` (ports, packets, registers and
arithmetic) and `doc/plan.rst` (structure, pipelines, floorplan and budgets).
The review findings and the runs that cover them are in
`doc/design_review.rst`, the chains in `doc/scan.rst` and the project's own
checks in `doc/checks.rst`.

## Status

**Signed off at both levels.** One `make signoff` from a clean checkout of
commit fad71b8, with `build/` a link to an empty folder, rebuilt both levels
to GDS and ended SIGNOFF PASS at the partition (run r10, 28 checks passing,
`runs/zbp_part_r10.rst`) and at the top (run t9, 29 checks passing,
`runs/zbp_top_t9.rst`), and every own check passed on its results: flat
timing in func, shift and bist at the slow and fast corners, the flat clock
tree (4.481 to 4.904 ns of insertion and 0.422 ns of skew at the slow
corner), idle and partial-load power, clock gating, SRAM enables, unknown
outputs, scan shift through all twelve chains and the floorplan targets.
`signoff/pending` is now empty: its one row at fad71b8, for flat timing, which
sign-off does not judge, was removed once run t9 passed it.

Sign-off's lock check had nothing to compare in the clone's folder, which
has no locked limits beside it; `signoff lock` in the project's checkout,
on the same limits files, passes. `signoff run --release` passed on the
partition of that run; on the top it had no verdict yet when this page was
written (23 checks passed, none failed, LVS, rtl, mutants and DRC running). The partial-load power
(59.9% against 60%) and the top's IR drop on VSS (1.01% against its share
of 1.1%) are the targets with the least margin.

Figures below come from the runs named in each row. Power figures are
estimates at the typical corner, with SRAM power from the SRAMs'
typical-only Liberty.

## Targets

| Requirement | Target | Measured | Source |
|---|---|---|---|
| 1. Core clock, slow corner, 0.35 ns uncertainty, 5% OCV | 11.76 ns | zbp_part setup +1.031 ns, hold +0.031 ns; zbp_top setup +1.118 ns, hold +0.065 ns, in func, shift and bist at every corner; flat setup +0.970 ns, hold +0.004 ns | sign-off and `make flat-timing`, runs r10 and t9 |
| 2. Modes func, shift, bist; full scan; BIST on the netlist | all three timed; every flop on a chain; BIST shown on the netlist | all three modes timed by sign-off at both levels; all 12 chains shift on the routed netlists; `make bist-netlist` passes on good SRAMs, a ring SRAM fault and partition SRAM faults | `signoff`, `make check-scan-chains`, `make bist-netlist`, runs r10 and t9 |
| 3. Pin edges | view west, image east, test south | as planned; floorplan checks pass on the routed databases | floorplan checks, runs r10 and t9 |
| 4. Outlines | zbp_part 1:2 at 52%, zbp_top 2:1, channels at most 40 um | 841.92 x 1,683.84 um (1,417,658.57 um2); 5,236.80 x 2,618.40 um (13,712,037.12 um2), 39.84 um channels | `doc/plan.rst`, locked goals |
| 5. Static IR drop at 1.25 x full load | 2% (0.5% partition, 1.1% top) | zbp_part 0.077%; zbp_top VSS 1.014%, VDD 0.608%, with each partition's 25.16 mW counted | sign-off ir, runs r10 and t9 |
| 6. Idle standard-cell power | at most 15% of full load | 9.3% (estimate) | `make check-power`, runs r10 and t9 |
| 7. Partial-load power | at most 60% of full load | 59.9% (88.84 of 148.35 mW, estimate) | `make check-power`, runs r10 and t9 |
| 8. Clock gating; SRAM enables | 90% of flops gated; no enable without access | zbp_part 98.6%, zbp_top 98.6%, all 99.4%; every enable proof holds | `make checks`, runs r10 and t9 |
| 9. Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 4.481 to 4.904 ns; skew 0.422 ns (slow), 0.327 ns (typical), 0.243 ns (fast) | `make check-clock-tree`, runs r10 and t9 |
| 10. Coordinate to partial sum | at most 11 cycles, equal in all partitions | 10 cycles, held by an RTL assertion | rtl/zbp_top.sv, every bench run |
| Reload per 12 angles | at most 6,200 cycles | 6,154 | bench run `workload` |
| Image row | 256 cycles | 256.00 | bench run `workload` |
| Coverage | 90% of lines and branches | passes at both levels; one line left uncovered at the top (`rtl/zbp_tap.sv`, CAPTURE_IR) | sign-off coverage, runs r10 and t9 |

## Use

Tools: the machine's `signoff` command, which is the project's sign-off;
Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off. The
project's own scripts check what `signoff` does not measure: scan shift,
unknown outputs after reset, clock gating, SRAM enables, the power ratios,
and timing and clock insertion flat across the hierarchy.

| Command | What it does |
|---|---|
| `make test` | runs the twelve bench runs on the RTL |
| `make model` | regenerates `tests/cases` from the reference model |
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition's flow through placement, early constraint checks at both levels, the partition's floorplan check and scan shift |
| `make place` | both levels through placement |
| `make abstract-part`, `make final-top` | the partition to GDS with its views, then the top to GDS, through an ECO on its routed database |
| `make views` | the hand-off views of both levels in `build/views` (`doc/integration.rst`, Views) |
| `make bist-netlist` | memory BIST through the TAP on the final routed netlists |
| `make checks` | the project's own design checks on the latest netlists |
| `make flat-timing`, `make check-clock-tree` | flat timing and clock insertion across the hierarchy, from both sign-off folders |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, runs `signoff` at both levels, writes the views and runs every own check; 3 hours 16 minutes for runs r10 and t9 |

`.ci/run` installs what is missing and calls `make ci`. `build/` holds every
result and may be a link to a cache folder.

## Releases

| Release | Commit of its figures | zbp_part | zbp_top | Open items |
|---|---|---|---|---|
| 1.0 | b271f7a (runs r9 and t6) | SIGNOFF PASS, 29 checks | not signed off: slack open, DRC and LVS unfinished when recorded | setup -0.0006 ns on 1 endpoint; shift hold -0.142 ns on 9 and -0.054 ns on 14; flat timing setup -0.054 ns and shift hold -0.237 ns; no clean-checkout `make signoff` |
| 1.1 | fad71b8 (runs r10 and t9, one `make signoff` from a clean checkout) | SIGNOFF PASS, 28 checks (lock not applicable in the clone; `signoff lock` passes in the checkout) | SIGNOFF PASS, 29 checks (the same) | none in `signoff/pending` |

Release 1.1 is signed off at both levels from one `make signoff` on commit
fad71b8, and every own check passed on its results. `signoff run --release`
passed on its partition; on its top it had not ended when this was written. Its views are built by `make views` from runs r10
and t9. Release 1.0 is not signed off.
