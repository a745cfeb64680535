# Zelkova-BP

Zelkova-BP is the rebinned parallel-beam backprojector of a helical
baggage-CT reconstruction processor, in IHP SG13G2 at 85 MHz. Filtered fan
views arrive on a 32-bit AXI-Stream into a ring of 64 views held in four
2048x64 SRAMs. The rebinner turns them into parallel rays, one sample a
cycle, and four copies of one hardened partition backproject a pass of
angles into a running 512 x 512 image that streams in and out beside the
DRAM controller. Two products are built from the same RTL: the 12-angle
product, `zbp_top` with four `zbp_part` (three angles and three 512x64 SRAMs
each, 85,440 cells at first synthesis and 16 SRAMs), and the 16-angle
derivative, `zbp_top_a4` with four `zbp_part_a4` (four angles and four SRAMs
each, 108,624 cells and 20 SRAMs), which has 1.31 times the throughput for a
scan geometry whose passes fit the ring.

![zbp_top_a4 routed, run t6: the ring SRAMs and their channel in the west, the power grid over the four zbp_part_a4 along the north edge, the top's cells in the south band and the spare clusters in green](runs/zbp_top_a4_routed_t6.png)

The specification is `doc/interface.rst` (ports, packets, registers and
arithmetic, with a table of what differs between the products) and
`doc/plan.rst` (structure, pipelines, floorplan and budgets, and the section
The 16-angle derivative). The review findings and the runs that cover them
are in `doc/design_review.rst`, the chains in `doc/scan.rst`, the project's
own checks in `doc/checks.rst` and chip integration in
`doc/integration.rst`.

## Status

**Release 1.6 is the 12-angle product's signed-off state.** It is commit
fe26a60, signed off from one `make signoff-product PRODUCT=a3` on a clean
clone (runs r20 and t24, SIGNOFF PASS at both levels, `--release` SIGNOFF PASS at both levels,
every own check of `make signoff` passing). Its final DEFs equal
those of the checkout's runs r19 and t23 byte for byte (`runs/release_1_6.rst`). It mends
release 1.5's two reset faults: a BIST request that the TAP had not seen
answered started a run after a core reset, and a view reset cleared the
view FIFO's read side asynchronously under core registers that it does not
reset. Its IDCODE is release 1.5's (0x2B9C0A6B), since no register, pin or
view changed.

Release 1.5 rests on release 1.4's RTL byte for byte, so main does not
rebuild it: `make release RELEASE=1.5` checks commit 3bc0067 out in a git
worktree under `build/release/1.5` and runs its own `make signoff` there.
It needs a clone with history and stops with a message in a shallow clone
(`runs/release_1_5_rebuild.rst`). The scripts and patch of its metal-only
revision stay in `eco/release_1_5`, outside the build and CI, and run at
that commit.

**Main builds both products from one RTL**, which holds release 1.5's
revision (held table writes, STATUS bit 1 table_write_held) and the mends of
both reset faults: each reset pin reaches only its own domain's reset
synchronizer, the view FIFO's sides flush each other through a handshake of
synchronizers, and a BIST request raised before a core reset is answered
without a run. Sign-off's crossing check holds the reset waiver to those
synchronizers, so a reset's assertion that reached another domain's
registers through logic would fail it. `PRODUCT=a3`, the default, selects
the 12-angle product and `PRODUCT=a4` the derivative in every make target.
`make ci` runs sign-off's lock, design, bench, coverage and mutants at all
four levels, both products' partition flows through placement with their
early constraint checks, the floorplan and scan checks of both placed
partitions, and the strict antenna check on its built inputs; no CI run
builds a GDS, so the check's runs on the products are in the run records.

**The derivative signs off at both levels**, in runs of the project's checkout, not yet from one `make signoff` on a clean clone. Its RTL is frozen
(`doc/plan.rst`, RTL freeze of the derivative), with both outlines stated:
968.16 x 1,936.32 um for `zbp_part_a4` and 5,741.76 x 2,870.88 um for
`zbp_top_a4`. Runs r5 and t6 carry the antenna diodes below: r5 gives
SIGNOFF PASS, 28 checks, and t6 SIGNOFF PASS, 30 checks, the kit's extra
rules included (setup +0.664 ns, hold +0.073 ns), and the strict antenna
check passes t6's GDS, with four top nets standing at 201 to 204
(`runs/zbp_top_a4_t6.rst`). The derivative's top mends a scan chain that
would end on the source of a crossing, which sign-off's crossings check
failed on chain 9 in t6's first build (`doc/scan.rst`, Synchronizers).
Every own check passed on r5 and t6 (flat timing setup +0.403 ns and hold
+0.018 ns, the flat tree 4.254 to 4.672 ns, power 184.16 mW, idle 1.9%,
partial 55.4%, supply current density at worst 0.263 of the limit) but the
clock shares, which the plan's split misses at the slow corner
(`signoff/pending`, clock_shares_a4). Run t5 before it signed off without
the diodes (`runs/zbp_top_a4_t5.rst`).

**Antenna diodes.** OpenROAD's antenna check and sign-off's read a
partition through its abstract and an SRAM through its LEF, without the
metal and gates inside them (sign-off notes the partition's inputs as not
checked). Release 1.6's top and the derivative's run t5 were judged by
those checks alone, and their GDS each hold one net over the antenna limit
of 200 when a diode or driver counts only from the metal that joins it:
`u_part2/coord_x[1]` at 263 on Metal4 in the 12-angle top and
`u_ring3/u_macro/A_ADDR[9]` at 224 on Metal3 in the derivative's. Those
figures were not measured by the project's own check, which came after
those builds, whose folders are gone. Main's flow now places a diode beside
every gate that a partition input port drives, beside the partition pins
and the gates that they drive at the top, and beside every SRAM input on a
net over 50 um, after the repairs that split nets (`doc/plan.rst`, Antenna
diodes), and `make check-antenna-strict`, part of `make signoff`, runs a
copy of the kit's antenna deck with that stricter counting on each top's
GDS (`doc/checks.rst`, Strict antenna check). The bench run `packets` now
reads each bad packet's flag alone, so a parser that takes a CONFIG packet
of three words as good fails it.

**The 12-angle product on main** is release 1.6's RTL with the antenna
diodes, runs r21 and t25 in the checkout, not a release: SIGNOFF PASS at
both levels (29 and 30 checks, the kit's extra rules included; setup
+1.260 ns, hold +0.071 ns at the top), and the strict antenna check passes,
with two nets inside the partition standing at 201 and 202 within the 220
that the check allows (`runs/zbp_top_t25.rst`). Every own check passed on
r21 and t25 (flat timing setup +0.883 ns and hold +0.001 ns, the flat tree
4.035 to 4.379 ns, power 143.57 mW, idle 2.1%, partial 56.8%, supply
current density at worst 0.278 of the limit) but the clock shares, which the
plan's split misses at the slow corner (`signoff/pending`, clock_shares).

Design review finding V2 is closed: the detailed router's restart on routed
wires met 141 spacing violations that came from the clock tree's
non-default rules, and the restarts now take those rules off
(`runs/zbp_part_a4_v2.rst`).

Sign-off takes a hardened block as clean only from a report that lists the
block's GDS among its inputs, and a report lists only files inside the
project's folder: run both levels' sign-off with the build folder at
`build/` (a link to a cache folder may stand there), not with
`-D build=` a folder elsewhere.

## Targets

The 12-angle column gives release 1.6 (runs r20 and t24, equal to r19 and
t23), the last release; main's runs r21 and t25 add the antenna diodes
(Status). The derivative's column gives runs r5 and t6 on main. Power figures are estimates at the typical corner, with SRAM
power from the SRAMs' typical-only Liberty.

| Requirement | Target | 12-angle, release 1.6, runs r20 and t24 | 16-angle derivative, runs r5 and t6 (signed off) |
|---|---|---|---|
| 1. Core clock, slow corner, 0.35 ns uncertainty, 5% OCV | 11.76 ns | zbp_part setup +1.080 ns, hold +0.060 ns; zbp_top setup +1.129 ns, hold +0.080 ns; flat +0.750 and +0.022 ns | zbp_part_a4 setup +1.439 ns, hold +0.068 ns; zbp_top_a4 setup +0.664 ns, hold +0.073 ns; flat +0.403 and +0.018 ns |
| 2. Modes, full scan, BIST on the netlist | all three timed; every flop on a chain; BIST on the netlist | all three modes timed; 16,033 flops on 12 chains shift on the routed netlists; `make bist-netlist` passes and reads IDCODE 0x2B9C0A6B | all three modes timed; 12 chains shift on the routed netlists; `make bist-netlist` passes on 20 SRAMs and reads IDCODE 0x1B9C1A6B |
| 4. Outlines | partition 1:2 at 52%, top 2:1, channels at most 40 um | 841.92 x 1,683.84 um; 5,236.80 x 2,618.40 um | 968.16 x 1,936.32 um; 5,741.76 x 2,870.88 um; 39.84 um channels |
| 5. Static IR drop | 0.4% partition, 0.88% top at sign-off's power | 0.072%; 0.600% | 0.107%; 0.795% |
| 6. Idle power | at most 15% of full load | 2.2% | 1.9% |
| 7. Partial-load power | at most 60% of full load | 56.9% of 143.98 mW | 55.4% of 184.16 mW |
| 8. Clock gating; SRAM enables | 90% gated; no enable without access | 99.3%; every enable proof holds on 16 SRAMs | 99.4%; every enable proof holds on 20 SRAMs |
| 9. Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 4.184 to 4.673 ns, 0.488 ns; the plan's split is missed (partition 1.555 ns at the latest against 1.4, top skew 0.469 ns against 0.30) | 4.254 to 4.672 ns, 0.418 ns; the plan's split is missed (root 0.531 ns against 0.4, partition 1.740 ns at the latest against 1.6, top skew 0.418 ns against 0.30) |
| 10. Coordinate to partial sum | at most 11 cycles, equal | 10 cycles, the same assertion | 10 cycles, the same assertion |
| Reload | 6,200 cycles per 12 angles | 6,154 | 8,202 for 16 angles (6,152 per 12) |
| Image row | 256 cycles | 256.00 | 256.00 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | partition 100%, 29 of 30, 19 of 20; top 99.9% of lines and 99.8% of branches, 26 of 30, 18 of 20 | partition 100%, 29 of 30, 18 of 20; top 99.9%, 26 of 30, 18 of 20 |

## Use

Tools: the machine's `signoff` command, which is the project's sign-off;
Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off. The
project's own scripts check what `signoff` does not measure: scan shift,
unknown outputs after reset, clock gating, SRAM enables, the power ratios,
supply current density, the spare cells, timing and clock insertion
flat across the hierarchy, and the antenna rule on each top's GDS with the
partitions' and SRAMs' own metal, counting a diode only from the metal that
joins it. Add `PRODUCT=a4` to any target for the
derivative.

| Command | What it does |
|---|---|
| `make test` | runs the twelve bench runs on the RTL |
| `make model` | regenerates both products' cases in `tests/cases` and `tests/cases/a4` from the reference model |
| `make ci` | the test command: lock, design, bench, coverage and mutants at all four levels, both partitions' flows through placement, early constraint checks, the placed partitions' floorplan and scan checks, and the strict antenna check on its three built inputs |
| `make place` | both levels of a product through placement |
| `make abstract-part`, `make final-top` | the partition to GDS with its views, then the top to GDS through its ECO |
| `make views` | the hand-off views of both levels in `build/views` |
| `make bist-netlist` | memory BIST through the TAP on the final routed netlists |
| `make checks` | the own design checks on the latest netlists, supply current density and the spare cells |
| `make flat-timing`, `make check-clock-tree`, `make check-clock-shares` | flat timing, insertion and the budget's split across the hierarchy, from both sign-off folders |
| `make check-antenna-strict` | the strict antenna check on the top's GDS, about half an hour (`make check-antenna-strict-faults`: on its three built inputs) |
| `make drt-restart-part` | restarts detailed routing on the routed partition with nothing changed, and fails on any violation in its first pass (design review finding V2) |
| `make signoff-product` | one product's levels to GDS, their sign-off, views and own checks |
| `make signoff` | `make signoff-product` for the derivative, then for the 12-angle product |
| `make release RELEASE=1.5` | rebuilds a release from its commit in `build/release`; `RELEASE=1.6 RELEASE_GOAL="signoff-product PRODUCT=a3"` rebuilds release 1.6 alone |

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
| 1.6 | fe26a60 (runs r20 and t24, one `make signoff-product PRODUCT=a3` from a clean clone beside the checkout; final DEFs equal those of runs r19 and t23; every own check of `make signoff` passes) | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, the kit's extra rules included; `--release` SIGNOFF PASS, 31 checks; `make bist-netlist` reads IDCODE 0x2B9C0A6B | the plan's split of the flat clock budget between the levels is missed at the slow corner, within the flat limits (`signoff/pending`, clock_shares); the IDCODE does not tell release 1.6 from 1.5; its GDS holds one net over the antenna limit when a diode counts only from the metal that joins it (`u_part2/coord_x[1]`, 263 on Metal4), which sign-off does not see and which main's flow (run t25) has not |

Release 1.6 passes sign-off at both levels from one `make signoff-product
PRODUCT=a3` on commit fe26a60, whose final DEFs equal those of the
checkout's runs r19 and t23 byte for byte (`runs/release_1_6.rst`).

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
