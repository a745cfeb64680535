zbp_top run t10: release 1.2, power traced to its causes
=========================================================

This run is the top's part of ``make signoff`` from a clean checkout of
commit 8a4ce19, a fresh clone in a folder beside the project's checkout, so
that sign-off's lock check compared the locked files, with its ``build/`` a
link to an empty folder. It started at 17:02, built the partition (run r11,
``zbp_part_r11.rst``), signed it off beside the top's flow, built the top from
synthesis through the ECO to GDS (8 threads), signed it off, wrote the
hand-off views and ran every own check, with nothing done by hand in between.
``signoff run --release`` then ran at both levels on the same results.

.. image:: zbp_top_routed_t10.png
   :width: 600

Power: where it went
--------------------

Release 1.1 measured idle standard-cell power at 9.3% of full load and a
gated partition at 1.43 mW in idle and 1.44 mW in partial load, mostly in its
clock tree, though the branch gates in front of the partitions are closed
then. The power session was wrong, not the design. It defined core_clk on
each level's clock port, and OpenSTA gives every pin of a defined clock's
network the clock's own rate, whatever the simulation shows. In partition run
r10 read with the idle activity, the partition's tree reported::

  clkbuf_0_core_clk/A 1.70068e+08 0.500 clock
  clkbuf_leaf_0_core_clk/X sg13g2_buf_16 1.70068e+08 0.500 clock

(transitions per second, duty, origin), where the simulation counted no
toggle on that partition's core_clk in the window. At the top, the clock
gates' outputs already took the simulation's activity (origin ``saif``), so
only the partitions' trees and their clock-pin registers were counted at
85 MHz. ``scripts/power_report.tcl`` now reads the activity in a session that
defines no clock, after a first session that sorts the cells by the clock
network with the clocks defined, and every probe net's applied activity is
held against the simulation's toggle count (doc/checks.rst, Power). Deleting
the clocks inside one session was tried first and gave about 10^18 W on the
tck tree, because the deleted clock's network stays behind.

The toggle counts in each run's window, from run t10's ``make power``, with
the simulation's count first and the count that the power session's activity
gives second:

==========  =================  =============  ============  ===============
Level       Net                full           idle          partial
==========  =================  =============  ============  ===============
zbp_top     core_clk           262143 262143  4000 4000     8190 8190
zbp_top     clk_part_0, _1     262143 262143  0 0           8190 8190
zbp_top     clk_part_2, _3     262143 262143  0 0           176 176
zbp_top     root gate output   262143 262143  0 0           8190 8190
zbp_top     view gate output   6396 6396      0 0           140 140
u_part0, 1  core_clk, stage 1  262143 262143  0 0           8190 8190
u_part2, 3  core_clk, stage 1  262143 262143  0 0           176 176
==========  =================  =============  ============  ===============

Release 1.1's session gave each partition's core_clk and tree 4000 toggles
in the idle window and 8190 in the partial window, whatever the simulation
showed. Of the 1,146 probe nets (each clock port's net, the first two tree
stages, every clock gate's output and the partitions' clock pins) none
differs from the simulation, and in idle none below the root gate or a
branch gate toggles. The 176 toggles of a disabled partition's clock in the
partial window are cycles in which its branch gate was open: part_active was
still high for the window's first 7 cycles, and configuration packets raised
cfg_wake, which opens every branch gate, for 73 cycles of the window, each
time with the gate's 16-cycle hold after it. The check was seen to fail on
``tests/faults/power_probe_clock.json``.

Power: what was taken out
-------------------------

With the method corrected, run t9 reads 147.87 mW at full load, 2.0% in idle
and 58.0% in partial load. Of the top's own 22.45 mW in partial load, the
ten-stage delay line of ``u_img_in`` took about 6.5 mW: its stage registers
3.3 mW and the trees below its ten stage gates 3.2 mW, since every stage
loaded a 64-bit word in every cycle of the image phase. The delay is now a
ring of ten entries, written once and read once, so that one entry and its
gate's tree are clocked a cycle. The other candidates were read and left.
The branch gates hang on the ungated root clock, but moving them below the
root gate would add a second gate to every partition's clock path to stop
the trunk that feeds them, a part of the top's 1.39 mW of idle clock tree,
and idle is at 2.3% against the release target of 4%. The broadcast and
return registers are already gated: a disabled partition draws 0.059 mW in
partial load, and the top's four partial-sum registers load only for the
partitions enabled for a pair.

======================  ==============  ==============  ==============
Figure (mW)             t9 as released  t9 corrected    t10
======================  ==============  ==============  ==============
Full load               148.349         147.873         143.947
Idle, cells             7.217 (9.3%)    1.546 (2.0%)    1.676 (2.3%)
Partial load            88.839 (59.9%)  85.772 (58.0%)  81.828 (56.8%)
======================  ==============  ==============  ==============

By level and kind, in mW (t9 corrected against t10):

======================  ===============  ===============  ===============
Line                    Full             Idle             Partial
======================  ===============  ===============  ===============
zbp_top clock tree      10.537  8.451    1.262  1.391     10.135  8.051
zbp_top registers       9.894   7.559    0.223  0.223     9.568   7.248
zbp_top logic           2.768   3.239    0.015  0.016     2.740   3.189
zbp_part x 4 tree       24.987  25.015   0.004  0.004     12.539  12.554
zbp_part x 4 registers  20.191  20.187   0.017  0.017     10.521  10.519
zbp_part x 4 logic      9.166   9.168    0.024  0.024     5.261   5.260
SRAMs                   70.330  70.330   0.027  0.027     35.008  35.008
======================  ===============  ===============  ===============

By the top's units, in mW at full and partial load (t9 corrected against t10):

======================  ===============  ===============
Unit                    Full             Partial
======================  ===============  ===============
u_img_in                7.014   5.151    7.006   5.144
u_img_out               2.363   2.401    2.375   2.413
u_img_add               2.443   2.510    2.058   2.130
u_clk_ctrl              0.516   0.526    0.511   0.521
top tree, unassigned    9.166   6.769    8.778   6.384
======================  ===============  ===============

Release 1.1's figures by the old method were 7.244 mW in idle, of it 5.722 mW
in the partitions (5.233 mW of clock tree), and 1.444 mW for each gated
partition in partial load; the corrected method gives 0.061 mW and 0.059 mW.
The top's tree in idle rose from 1.26 to 1.39 mW; its tree now holds 822
buf_2 chain cells against run t9's 637. What remains of
``u_img_in`` is mostly its 16-entry input FIFO and the ring's data inputs,
which every new word reaches. The partial-load ratio, 56.8%, meets the
release target of 57% with 0.2 points to spare.

Flow
----

Besides the image delay, the top's flow changed in five places, each from
a trial in the project's own build (a top on release 1.1's partition r10)
before this run:

- Grid: the partitions' macro grid kept their 20 um halo on every side,
  which in each channel left 16.5 um between the halos, too little for the
  10 + 4 + 10 um strap pair, so pdngen dropped the VSS strap in the three
  channels and the VSS ring's east side beside u_part3 without a warning.
  The grid now takes the halo on the partitions' north and south sides only
  (``flow/zbp_top/pdn.tcl``), and both rails have 1,698 TopVia2 arrays.
- The tree builder cloned the view root mux (``clone_1_u_clk_ctrl/u_view_mux``,
  on net ``clonenet_1_clk_view``), which the tree walk and the scan-test
  balance do not know: the first trial read -10.4 ns after the tree. The
  clone's tree is now merged back onto the mux (``FLW-0988``).
- The tree builder moved the view gate 1.25 mm from its mux, which then drove
  the wire alone with 2.04 ns of slew; the second trial failed shift hold by
  0.219 ns into ``u_view_fifo/u_rd_gray_sync``. Each root gate and its strong
  buffer now go back beside the mux after the tree.
- Setup is repaired to 0.5 ns, the release's target, against 0.1 ns: the
  second trial's rebinner arithmetic kept +0.073 ns, and the third, with the
  same placement, -0.114 ns once extracted. This run's placement differs,
  and that path is not among its worst.
- Every SRAM clock pin gets the hold uncertainty, and hold is repaired again
  after the long-wire buffers of global routing (``zbp_part_r11.rst``).

::

  [INFO FLW-0808] 256 capture registers placed at their ring SRAMs' outputs
  [INFO FLW-0988] 1 clones of root muxes and clock gates merged into their originals
  [INFO FLW-0979] core_clk: latest sink 4.266 ns at the slow corner on placement parasitics, against the plan's 4.7 ns
  [INFO RSZ-0032] Inserted 1812 hold buffers.
  [INFO FLW-0979] core_clk: latest sink 4.152 ns at the slow corner on global_routing parasitics, against the plan's 4.7 ns
  [INFO FLW-0802] u_ring3/u_macro/A_CLK at 4.825 ns, latest core register 4.584 ns: 4 chain buffers to take back
  [INFO FLW-0805] 37 synchronizer inputs delayed
  [INFO FLW-0968] 704 cells added; 43616 signal nets to route again

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 6 --record``, started by ``make
signoff`` once the partition's sign-off had ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        60 of 60 items passed, 210 s
  PASS  ir           2 of 2 items passed, 903 s
  PASS  lvs          11 of 11 items passed, 1163 s
  PASS  mutants      2 of 2 items passed, 1481 s
  PASS  drc          3 of 3 items passed, 2424 s
  figures: ... synth_cells=27858 ... cell_area_um2=9.3229e+05 wire_length_um=3.3725e+06 power_mw=118.98 period_ns=11.76 setup_slack_ns=0.40017 hold_slack_ns=0.049952 ...
  SIGNOFF PASS zbp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================  ==================================  ==================================
Figure                 Run t9                              Run t10
=====================  ==================================  ==================================
Setup, slow            +1.118 ns (func and bist)           +0.400 ns (func and bist)
Hold                   +0.065 ns (fast, every mode)        +0.050 ns (shift, fast); func +0.080
Clock skew (sign-off)  0.517 ns, port skew 0.321 ns        0.378 ns, port skew 0.215 ns
Clock slew             98 ps                               136 ps
IR drop                VSS 1.014%, VDD 0.608%              VSS 0.566%, VDD 0.602%
Power (sign-off)       122.33 mW                           118.98 mW
Cell area, wire        906,180 um2, 3.211 m                932,286 um2, 3.373 m
DRC, LVS               pass, pass                          pass, pass
=====================  ==================================  ==================================

The worst setup path is the ring SRAM u_ring3 read, 9.566 ns from
``A_CLK`` to ``A_DOUT[33]`` at the slow corner, into the ring March engine's
compare register::

  4.4993 ^ u_ring3/u_macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
  14.0652 ^ u_ring3/u_macro/A_DOUT[33] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
  15.1623 ^ u_ring_march3/compare_word[33]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  16.0155 ^ u_ring_march3/compare_word[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  0.4002   slack (MET)

The ECO had clocked u_ring3 0.24 ns late against the latest core register
and took back four chain buffers, but the compare register, on the March
read gate's tree, is clocked 0.24 ns before the SRAM and sits four wire
buffers (0.93 ns) from its pins. The rebinner's capture registers, placed
at their SRAM pins, are not among the worst paths.

IR drop
-------

The worst point of both rails lies over the centre of u_part3, the east
partition. In run t9 VSS read 12.16 mV (1.014%) there and VDD 7.30 mV
(0.608%), with the same load on both rails. The difference came from the
grid. With its VSS channel straps and east ring side missing, no VSS path
crossed the partition row east of x = 1,680 um: all 83.9 mA of the
partitions' VSS current ran west along the TopMetal2 straps to the last
full-height VSS strap at x = 1,658 um, and the north VSS taps at 3,054.8 and
4,800.4 um carried 2.2 and 0.0 mA. VDD, with its channel straps in place,
carried only 46.0 mA across that line. With the straps restored, VSS reads
6.79 mV (0.566%) and VDD 7.22 mV (0.602%) in this run, against the top's
share of 1.1%. The map is ``zbp_top_ir_t10.png``.

Own checks
----------

``make signoff`` then built the hand-off views (``make views``) beside the
own checks (``make signoff-checks``). Every own check passed but flat
timing, and two of the views failed, so ``make signoff`` ended with status
2 at 19:36, 2 hours 34 minutes after it started::

  flat_timing: FAIL shift fast: hold slack -0.057 ns, TNS -0.118 ns, 4 endpoints
  clock_tree: PASS
  check_xprop: figure xprop 0 unknown of 3381 samples, limit 0
  check_clock_gating: figure clock_gating 99.4% (zbp_part 98.6%, zbp_top 98.6%), limit 90% at every level
  check_sram_enable: PASS
  check_power: figure power_idle 2.3% of full-load cell power, limit 15%
  check_power: figure power_partial 56.8% of full-load cell and SRAM power, limit 60%
  check_scan_chains: zbp_top: 16020 of 16020 flops on 12 chains
  check_floorplan_top: PASS
  views: zbp_top_slow.lib failed, log /work/release12/build/views/work/zbp_top_slow.lib.log
  views: zbp_top_fast.lib failed, log /work/release12/build/views/work/zbp_top_fast.lib.log
  signoff-checks: FAIL in flat-timing

=====================  ===================================  ===================================
Own check              Run t9                               Run t10
=====================  ===================================  ===================================
Flat setup             +0.970 ns (func and bist, slow)      +0.352 ns (func and bist, slow)
Flat hold              +0.004 ns (func, fast, in u_part3)   +0.020 ns (func, fast, in u_part1);
                                                            shift -0.057 ns (fast, 4 endpoints)
Clock tree, slow       4.481 to 4.904 ns, skew 0.422 ns     4.252 to 4.835 ns, skew 0.583 ns
Clock tree, typ, fast  skew 0.327 ns and 0.243 ns           skew 0.314 ns and 0.213 ns
Power                  full 148.35 mW, idle 9.3%,           full 143.95 mW, idle 2.3%,
                       partial 59.9% (old method)           partial 56.8%
Scan                   12 chains                            12 chains, 16,020 flops at the top
=====================  ===================================  ===================================

The flat shift-mode hold miss runs from the scan_en port into the SCE pins
of ``u_cfg``'s table registers (``u_cfg/g_table[28].chan_word[28]`` the
worst), where sign-off's own shift hold on the same path reads +0.050 ns.
Both take the port's hold budget from a register at the mean clock arrival,
flat timing over the flat design (``u_part1/g_slice[2].u_angle/value[3]``,
1.886 ns) and sign-off over the top with its partition views
(``u_cfg/g_table[10].chan_word[16]``, 1.950 ns), and flat timing reads the
kit's Liberty revision, about 0.03 ns harder on hold (``zbp_part_r11.rst``).
The slow corner holds +0.098 ns. It is in ``signoff/pending``.

The flat clock tree's latest sink is ``u_ring3/u_macro/A_BIST_CLK`` at
4.835 ns, the ring SRAM whose data clock the ECO pulled back, and its
earliest the configuration table at 4.252 ns, within the 0.7 ns limit.

OpenSTA stopped on an assertion in its clock reconvergence search through
the scan lockup latches (``sta::CheckCrpr::findCrpr`` under
``sta::Sta::findClkMinPeriod``) while ``flow/views/liberty.tcl`` printed
``report_clock_min_period`` for the top's slow and fast views; the typical
view, the partition's views, the netlists, SPEF, LEF and GDS were written.
That report line is gone from the script in the next commit, and the same
script without it wrote both views on this run's results, with worst slacks
of +0.40 ns (slow) and matching sign-off.

Release sign-off
----------------

``signoff run signoff/zbp_top.toml -j 4 --release``, in the same clone on
the same results. A first run, started as soon as the top's flow had ended
and so before the ``--record`` run above had written run t10's figures,
passed every check but ``record``, which compared the figures with run t9's
(setup 0.400 against 1.118 ns, power 118.98 against 122.33 mW and four
more). Started again once the record was written, it gave::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1471 s
  PASS  mutants      2 of 2 items passed, 1698 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS zbp_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's ``--release`` run passed with 30 checks
(``zbp_part_r11.rst``).

After make signoff
------------------

``make bist-netlist`` in the same clone, on this run's routed netlists and
partition r11's, passes: BIST through the TAP on good SRAMs, with the ring
SRAMs faulted, and with one SRAM in every partition faulted::

  bist_netlist: good MBIST 02 02 02 02, STATUS f480 f480 f480 f580 f400
  bist_netlist: ring MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: part MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: PASS

Not run or open
---------------

- Setup at the top is +0.400 ns at the slow corner, under the release target
  of +0.5 ns, on the ring SRAM u_ring3 read into the ring March compare
  register ``u_ring_march3/compare_word[33]``. The register stands 0.93 ns
  of wire buffers from the SRAM pins and is clocked 0.24 ns before the SRAM.
  Placing the compare registers at their SRAM pins, as
  ``flow/zbp_top/capture_place.tcl`` does for the rebinner's capture
  registers, was not tried. The item is in ``signoff/pending``.
- The trials named above ran in the project's own build and are not
  separate run records. Their figures are quoted from their sign-off
  timing reports.
