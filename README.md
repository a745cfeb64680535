# Zelkova-BP

Zelkova-BP is the rebinned parallel-beam backprojector of a helical
baggage-CT reconstruction processor, in IHP SG13G2 at 85 MHz. Filtered fan
views arrive on a 32-bit AXI-Stream into a ring of 64 views held in four
2048x64 SRAMs. The rebinner turns them into parallel rays, one sample a
cycle, and four copies of one hardened partition backproject twelve angles a
pass into a running 512 x 512 image that streams in and out beside the DRAM
controller. The design is one top level, `zbp_top`, and the partition
`zbp_part`, placed four times: 85,440 cells at first synthesis and 16 SRAMs.

![zbp_top routed, run t4: the ring SRAMs at the west, the four partitions along the north edge and the top's own cells in the south band](runs/zbp_top_routed.png)

The specification is `doc/interface.rst` (ports, packets, registers and
arithmetic) and `doc/plan.rst` (structure, pipelines, floorplan and budgets).
The review findings and the runs that cover them are in
`doc/design_review.rst`, the chains in `doc/scan.rst` and the project's own
checks in `doc/checks.rst`.

## Status

**Not signed off.** The RTL is frozen (see `doc/plan.rst`, RTL freeze).
The partition signs off: run r7 ends SIGNOFF PASS with 28 checks passing,
once long wires are buffered and capacitance is repaired with more margin
after global routing (`runs/zbp_part_r7.rst`). The top has been rebuilt
with a new clock balancing stage and routed in run t4
(`runs/zbp_top_t4.rst`). Its sign-off ends SIGNOFF FAIL with 26 checks passing.
Capacitance, clock slew, DRC, LVS and routing pass, the static drop is
within its limit (ir failed only on run t2's pending row, since removed),
and the misses
are setup 40 ps short on one ring March compare, a few hold paths, one SRAM
input 25 ps over its slew limit, and shift hold and tck port skew, because
the view clock's tree is about 2 ns shorter than the core clock's under tck.
The flat checks miss the specification's clock limits (4.81 to 6.55 ns
insertion and 1.74 ns skew against 5.1 and 0.7 ns) and partial-load power
misses by 0.7 points. Every miss stands in
`signoff/pending` with its figure and cause.

Figures below come from the runs named in each row. Power figures are
estimates at the typical corner, with SRAM power from the SRAMs'
typical-only Liberty.

## Targets

| Requirement | Target | Measured | Source |
|---|---|---|---|
| 1. Core clock, slow corner, 0.35 ns uncertainty, 5% OCV | 11.76 ns | zbp_part setup +0.558 ns, hold +0.044 ns; zbp_top setup -0.040 ns (one ring March compare), func hold -0.137 ns (5 endpoints), shift hold -1.56 ns (view FIFO into core synchronizers) | sign-off, runs r7 and t4 |
| 2. Modes func, shift, bist; full scan; BIST on the netlist | all three timed; every flop on a chain | all three modes timed by sign-off at both levels; every chain shifts 0s and 1s on the routed netlists; gatesim (with BIST) passes at both levels | `signoff`, `make check-scan-chains` |
| 3. Pin edges | view west, image east, test south | as planned; floorplan checks pass on the routed databases | `make check-floorplan-part-final`, `check-floorplan-top-final` |
| 4. Outlines | zbp_part 1:2 at 52%, zbp_top 2:1, channels at most 40 um | 841.92 x 1,683.84 um (1,417,658.57 um2); 5,236.80 x 2,618.40 um (13,712,037.12 um2), 39.84 um channels | `doc/plan.rst` |
| 5. Static IR drop at 1.25 x full load | 2% (0.5% partition, 1.1% top) | zbp_part 0.059%; zbp_top VDD 0.82%, VSS 1.02% | sign-off ir, runs r7 and t4 |
| 6. Idle standard-cell power | at most 15% of full load | 8.8% (estimate) | `make check-power`, run t4 |
| 7. Partial-load power | at most 60% of full load | 60.7% (estimate), missed | `make check-power`, run t4 |
| 8. Clock gating; SRAM enables | 90% of flops gated; no enable without access | zbp_part 98.6%, zbp_top 98.6%, all 99.3%; 42 of 42 enable proofs and no excess enable | `make check-clock-gating`, `make check-sram-enable`, run t4 |
| 9. Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 4.81 to 6.55 ns, skew 1.74 ns at the slow corner, missed | `make check-clock-tree`, run t4 |
| 10. Coordinate to partial sum | at most 11 cycles, equal in all partitions | 10 cycles, held by an RTL assertion | rtl/zbp_top.sv, every bench run |
| Reload per 12 angles | at most 6,200 cycles | 6,154 | bench run `workload` |
| Image row | 256 cycles | 256.00 | bench run `workload` |
| Coverage | 90% of lines and branches | zbp_part 100% and 100%, zbp_top 99.9% and 99.8% | sign-off coverage, runs r7 and t4 |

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
| `make abstract-part`, `make final-top` | the partition to GDS with its views, then the top to GDS |
| `make checks` | the project's own design checks on the latest netlists |
| `make flat-timing`, `make check-clock-tree` | flat timing and clock insertion across the hierarchy, from both sign-off folders |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, runs `signoff` at both levels and every own check; takes about three hours |

`.ci/run` installs what is missing and calls `make ci`. `build/` holds every
result and may be a link to a cache folder.
