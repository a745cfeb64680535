zbp_top run t11: the ring March compare registers at their SRAM pins
=====================================================================

This run is the top's part of ``make signoff`` from a clean clone of commit
c6645e3, placed beside the project's checkout so that sign-off's lock check
compared the locked files, with its ``build/`` a link to an empty folder. It
started at 21:46 and ended at 23:57 (2 hours 11 minutes), with nothing done
by hand in between. Its partition is the same build as run r11: the
partition's inputs did not change, and its sign-off gave the same figures
(setup +1.071 ns, hold +0.053 ns, 29 checks, ``zbp_part_r11.rst``). It was
meant as release 1.3 and is not one: flat timing failed by 0.008 ns, and
run t12 (``zbp_top_t12.rst``) is the release.

Change from run t10
-------------------

Run t10's worst setup path (+0.400 ns) was the ring SRAM u_ring3 read into
the ring March engine's compare register ``u_ring_march3/compare_word[33]``,
which stood 0.93 ns of wire buffers from the SRAM's ``A_DOUT[33]`` pin.
``flow/zbp_top/capture_place.tcl`` now also sets the 256 compare registers
(``u_ring_march<b>/compare_word``) in the rows behind the rebinner's capture
registers, in the same column in front of their SRAM pins, and
``flow/zbp_top/after_gp.tcl`` frees all 512 after global placement::

  [INFO FLW-0808] 512 capture and March compare registers placed at their ring SRAMs' outputs

The ECO's repair also gives the scan_en port 0.15 ns of hold margin, for
run t10's flat shift-mode miss from scan_en into the SCE pins (see
``flow/zbp_top/eco.tcl``).

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 6 --record``, run by ``make
signoff``::

  PASS  slack        60 of 60 items passed, 152 s
  PASS  ir           2 of 2 items passed, 833 s
  PASS  lvs          11 of 11 items passed, 954 s
  PASS  drc          3 of 3 items passed, 1950 s
  figures: ... cell_area_um2=9.1448e+05 wire_length_um=3.3178e+06 power_mw=118.66 period_ns=11.76 setup_slack_ns=0.68296 hold_slack_ns=0.060117 ...
  SIGNOFF PASS zbp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================  ==================================  ==================================
Figure                 Run t10                             Run t11
=====================  ==================================  ==================================
Setup, slow            +0.400 ns (func and bist)           +0.683 ns (func and bist)
Hold, fast             +0.050 ns (shift); func +0.080      +0.060 ns (func and shift)
IR drop                VSS 0.566%, VDD 0.602%              VSS 0.566%, VDD 0.601%
Power (sign-off)       118.98 mW                           118.66 mW
Cell area, wire        932,286 um2, 3.373 m                914,480 um2, 3.318 m
=====================  ==================================  ==================================

The worst setup path is now inside the rebinner
(``u_rebin/bank00[0]`` to ``u_rebin/delta1_5[14]``, +0.683 ns). The ring read
into ``u_ring_march3/compare_word[33]`` reads +1.575 ns at the slow corner
in func, with 0.0007 ns of wire from the SRAM pin, and the worst of the 256
compare registers +1.385 ns (``u_ring_march2/compare_word[50]``), in an
OpenSTA session on this run's sign-off netlist and SPEF with the platform's
Liberty and ``constraints/zbp_top/func.sdc``. The ECO inserted 292 hold
buffers (run t10's ECO: 2). Its repair began with 350 endpoints under the
0.1 ns margin, the worst -0.478 ns into the SCD pin of
``u_cfg/g_table[30].chan_word[28]`` and, after ten buffers, -0.031 ns into
an SCE pin of the same table, which the ECO's new scan_en margin reaches;
many of the later ones are SCD pins of the moved compare registers
(``5_2_eco.log``). Where the SCD miss comes from was not traced.

Own checks
----------

Every own check passed but flat timing, so ``make signoff`` ended with
status 2::

  flat_timing: FAIL shift fast: hold slack -0.009 ns, TNS -0.009 ns, 1 endpoints
  clock_tree: PASS
  check_xprop: figure xprop 0 unknown of 3381 samples, limit 0
  check_clock_gating: figure clock_gating 99.4% (zbp_part 98.6%, zbp_top 98.6%), limit 90% at every level
  check_power: figure power_idle 2.1% of full-load cell power, limit 15%
  check_power: figure power_partial 56.8% of full-load cell and SRAM power, limit 60%
  check_floorplan_top: PASS
  views: 28 views written
  signoff-checks: FAIL in flat-timing

Flat setup is +0.422 ns and flat hold +0.020 ns in func and bist. The
scan_en miss of run t10 is gone. The one miss left is a scan-capture path
under tck from a view FIFO entry into the FIFO's output register::

  u_view_fifo/g_entry[2].entry[12]$_DFF_P_/CLK   1.813   (through the view gate)
  u_view_fifo/fifo_data[12]$_DFF_P_/D            2.069
  u_view_fifo/fifo_data[12]$_DFF_P_/CLK          2.146   (through the core gate)
  -0.008   slack (VIOLATED)

Sign-off's shift mode reads the same path at +0.065 ns, in an OpenSTA
session on this run's sign-off data that reads the SPEF with sign-off's
path divider: the launch clock 0.02 ns later and the capture clock 0.04 ns
earlier than in flat timing, which reads the kit's Liberty revision with
its early and late pin capacitances on about 2 ns of clock tree each side,
with only the tck port's first two buffers in common. The functional
constraints, which the ECO's repair reads, set view_clk to core_clk false
for hold, so no repair saw the path. Commit 0e7b7ac puts one delay cell
ahead of each of the FIFO's 33 output register inputs in the ECO, as it
already does for the synchronizers; the core-side read into those registers
keeps at least +1.915 ns of setup at the slow corner in this run.

The clock tree reads 4.216 to 4.634 ns at the slow corner in func (skew
0.418 ns), 0.288 ns of skew at the typical corner and 0.205 ns at the fast.
Power by ``make check-power``: full load 143.63 mW (cells 73.30 mW), idle
1.54 mW (2.1% of full-load cell power), partial load 81.53 mW (56.8%).

A trial of commit 0e7b7ac on this run's routed database (``make
final-top``, which redid only the ECO and the final stage, then ``signoff
run --only timing`` and ``make flat-timing`` on its results) gave sign-off
setup +0.726 ns and hold +0.054 ns, and flat timing passed with hold
+0.016 ns at the fast corner. Run t12 is that commit built from a clean
clone.

Not run or open
---------------

- ``signoff run --release``, ``make bist-netlist`` and the IR maps were not
  run on this run's results, since it is not the release.
- The positions of ``A_DOUT`` against the rebinner's SRAM-side registers
  are not shown in a picture of this run.
