zbp_top run t12: release 1.3
============================

This run is the top's part of ``make signoff`` from a clean clone of commit
0e7b7ac, placed beside the project's checkout so that sign-off's lock check
compared the locked files, with its ``build/`` a link to an empty folder. It
started at 00:05, built the partition (run r12, ``zbp_part_r12.rst``), signed
it off beside the top's flow, built the top from synthesis through the ECO to
GDS (8 threads), signed it off, wrote the hand-off views and ran every own
check, with nothing done by hand in between. ``make signoff`` ended with
status 0 at 02:30, 2 hours 25 minutes after it started. ``signoff run
--release`` then ran at both levels on the same results.

.. image:: zbp_top_routed.png
   :width: 600

Changes from run t10
--------------------

Two commits, each judged on a run of its own:

- c6645e3 places the 256 ring March compare registers at their ring SRAM
  pins, behind the rebinner's capture registers, and gives the scan_en port
  0.15 ns of hold margin in the ECO's repair. Run t11 (``zbp_top_t11.rst``)
  built it from a clean clone: sign-off passed with setup +0.683 ns, and
  flat timing missed shift hold by 0.008 ns on the view FIFO's output
  register.
- 0e7b7ac puts one delay cell ahead of each of the view FIFO's 33 output
  register inputs in the ECO, as for the synchronizers, since the
  functional repair leaves that crossing untimed for hold. A trial on run
  t11's routed database gave the figures below before this run.

Up to the ECO this run repeats run t11 exactly; the ECO adds the 33 cells::

  [INFO FLW-0808] 512 capture and March compare registers placed at their ring SRAMs' outputs
  [INFO FLW-0979] core_clk: latest sink 4.214 ns at the slow corner on placement parasitics, against the plan's 4.7 ns
  [INFO FLW-0802] u_ring3/u_macro/A_CLK at 4.325 ns, latest core register 4.620 ns: 0 chain buffers to take back
  [INFO FLW-0805] 37 synchronizer inputs delayed
  [INFO FLW-0813] 33 view FIFO output register inputs delayed
  [INFO RSZ-0032] Inserted 292 hold buffers.
  [INFO FLW-0968] 425 cells added; 42808 signal nets to route again

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 6 --record``, started by ``make
signoff`` once the partition's sign-off had ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        60 of 60 items passed, 229 s
  PASS  ir           2 of 2 items passed, 729 s
  PASS  lvs          11 of 11 items passed, 1019 s
  PASS  mutants      2 of 2 items passed, 1655 s
  PASS  drc          3 of 3 items passed, 2174 s
  figures: ... synth_cells=27858 ... cell_area_um2=9.1498e+05 wire_length_um=3.3196e+06 power_mw=118.66 period_ns=11.76 setup_slack_ns=0.72645 hold_slack_ns=0.053721 ...
  SIGNOFF PASS zbp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================  ==================================  ==================================
Figure                 Run t10 (release 1.2)               Run t12 (release 1.3)
=====================  ==================================  ==================================
Setup, slow            +0.400 ns (func and bist)           +0.726 ns (func and bist)
Hold, fast             +0.050 ns (shift); func +0.080      +0.054 ns (func and shift)
Port skew, slow        core_clk 0.161 ns                   core_clk 0.137 ns, view_clk 0.087
Clock slew (typical)   136 ps                              116 ps
IR drop                VSS 0.566%, VDD 0.602%              VSS 0.566%, VDD 0.601%
Power (sign-off)       118.98 mW                           118.66 mW
Cell area, wire        932,286 um2, 3.373 m                914,980 um2, 3.320 m
DRC, LVS               pass, pass                          pass, pass
=====================  ==================================  ==================================

The worst setup path lies inside the rebinner, from ``u_rebin/bank00[0]``
to ``u_rebin/delta1_5[14]`` (+0.726 ns at the slow corner in func and bist).
Run t10's worst path, the ring SRAM u_ring3 read into
``u_ring_march3/compare_word[33]``, now reads +1.551 ns, with 0.0007 ns of
wire from ``A_DOUT[33]`` to the register, and the worst of the 256 compare
registers +1.368 ns (``u_ring_march2/compare_word[50]``), in an OpenSTA
session on this run's sign-off netlist and SPEF with the platform's Liberty
and ``constraints/zbp_top/func.sdc``. The worst hold, +0.054 ns at the fast
corner in func and shift, runs from ``u_ring_ctrl/low_word[9]`` to
``ring_din[9]``. The ECO had 350 endpoints under its 0.1 ns hold margin at
the start of its repair, the worst -0.478 ns into the SCD pin of
``u_cfg/g_table[30].chan_word[28]``, and inserted 292 hold buffers (run
t10's ECO: 2), as in run t11 (``zbp_top_t11.rst``); where that SCD miss
comes from was not traced.

The worst IR point of both rails lies over the centre of u_part3, as in run
t10 (``zbp_top_t10.rst`` explains the two rails); the map is
``zbp_top_ir_t12.png``.

Own checks
----------

``make signoff`` then built the hand-off views (``make views``) beside the
own checks (``make signoff-checks``), and every one passed::

  views: 28 views written
  flat_timing: PASS
  clock_tree: PASS
  check_xprop: figure xprop 0 unknown of 3381 samples, limit 0
  check_clock_gating: figure clock_gating 99.4% (zbp_part 98.6%, zbp_top 98.6%), limit 90% at every level
  check_sram_enable: PASS
  check_power: figure power_idle 2.1% of full-load cell power, limit 15%
  check_power: figure power_partial 56.8% of full-load cell and SRAM power, limit 60%
  check_power: 1143 probe nets of the clock network, 0 with applied activity that the simulation does not show
  check_power: 0 gated clock nets toggle in idle
  check_scan_chains: zbp_top: 16020 of 16020 flops on 12 chains
  check_floorplan_top: PASS
  signoff-checks: all passed
  rc=0 end Tue Dec 22 02:30:41 UTC 2026

=====================  ===================================  ===================================
Own check              Run t10 (release 1.2)                Run t12 (release 1.3)
=====================  ===================================  ===================================
Flat setup             +0.352 ns (func and bist, slow)      +0.466 ns (func and bist, slow)
Flat hold              +0.020 ns (func, fast, in u_part1);  +0.016 ns (fast, every mode, in
                       shift -0.057 ns (fast, 4 endpoints)  u_ring_ctrl)
Clock tree, slow       4.252 to 4.835 ns, skew 0.583 ns     4.221 to 4.638 ns, skew 0.417 ns
Clock tree, typ, fast  skew 0.314 ns and 0.213 ns           skew 0.280 ns and 0.201 ns
Power                  full 143.95 mW, idle 2.3%,           full 143.63 mW, idle 2.1%,
                       partial 56.8%                        partial 56.8%
Views                  26 of 28                             28 of 28
=====================  ===================================  ===================================

Power by ``make check-power`` (typical corner, extracted wires, the bench's
workload): full load 73.30 mW of cells and 70.33 mW of SRAM, idle 1.54 mW
of cells (2.1% of full-load cell power, release target 4%), partial load
81.52 mW (56.8% of full-load cell and SRAM power, release target 57%).
Full load is 3.2% under run t9's 148.35 mW. Against run t10 the totals
move by 0.32 mW at full load, 0.14 mW in idle and 0.31 mW in partial load;
the power story, by level, unit and kind, is in ``zbp_top_t10.rst``.

The view FIFO's output register, run t11's miss, is not among the 20 worst
hold endpoints of flat timing's shift mode at the fast corner, the 20th of
which holds +0.037 ns. The worst flat hold, +0.016 ns from
``u_ring_ctrl/low_word[9]`` to ``ring_din[9]``, is the path that sign-off
reads at +0.054 ns. The gap of 0.038 ns is near the 28 to 33 ps that the
kit's Liberty revision gave on the paths measured in ``zbp_part_r11.rst``;
this path's gap was not split into its parts.

Release sign-off
----------------

``signoff run signoff/zbp_top.toml -j 4 --release``, with an output folder
of its own, in the same clone, started once the ``--record`` run above had
written this run's figures, beside ``make signoff``'s own checks::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1541 s
  PASS  mutants      2 of 2 items passed, 1767 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS zbp_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's ``--release`` run passed with 30 checks
(``zbp_part_r12.rst``).

``make bist-netlist`` in the same clone, on this run's routed netlists and
partition r12's, passes: BIST through the TAP on good SRAMs, with the ring
SRAMs faulted, and with one SRAM in every partition faulted::

  bist_netlist: good MBIST 02 02 02 02, STATUS f480 f480 f480 f580 f400
  bist_netlist: ring MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: part MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: PASS

Not run or open
---------------

- The image and view rows of the clock table in the integration notes
  (``doc/integration.rst``, Clocks) were measured on run t10 and not again
  on this run; the flat insertion and skew rows and sign-off's port skews
  are this run's.
- The power breakdown by unit and stage was not written into this record;
  ``make check-power`` printed it (``build/checks/power/breakdown.rst``) and
  the totals above come from it.
