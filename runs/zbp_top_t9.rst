zbp_top run t9: both levels signed off from a clean checkout
============================================================

This run is ``make signoff`` from a clean checkout of commit fad71b8: a
fresh clone whose ``build/`` was a link to an empty folder, started at
07:36 and ended at 10:52 (3 hours 16 minutes) with status 0. It built the partition (run r10,
``zbp_part_r10.rst``), signed it off beside the top's flow, built the top
from synthesis through the ECO to GDS (8 threads), signed it off, wrote the
hand-off views and ran every own check, with nothing done by hand in
between. The flow is run t8's (``zbp_top_t8.rst``): the top's final DEF is
byte for byte that of run t8, and every flow figure below equals t8's.

.. image:: zbp_top_routed_t9.png
   :width: 600

Flow
----

The 256 ring capture registers were placed at their SRAM outputs
(``FLW-0808``). The tree stage removed 86 single-load clock buffers and
added 540 chain buffers and 1,661 hold buffers; global routing (no
overflow, 9.73% of the resources) 59 chain and 310 hold buffers; the ECO
38 chain buffers, 37 synchronizer delay cells and 331 hold buffers, with no
setup repair needed. Delay chains: 637 buffers in all; hold buffers: 2,302.

::

  [INFO FLW-0979] core_clk: latest sink 4.519 ns at the slow corner on placement parasitics, against the plan's 4.7 ns
  [INFO FLW-0979] core_clk: latest sink 4.866 ns at the slow corner on spef parasitics, against the plan's 4.7 ns
  [INFO FLW-0802] u_ring3/u_macro/A_CLK at 4.623 ns, latest core register 4.866 ns: 0 chain buffers to take back
  [INFO FLW-0805] 37 synchronizer inputs delayed
  [INFO RSZ-0032] Inserted 331 hold buffers.
  [INFO FLW-0968] 406 cells added; 41908 signal nets to route again

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 6 --record``, started by ``make
signoff`` once the partition's sign-off had ended::

  PASS  slack        60 of 60 items passed, 609 s
  PASS  ir           2 of 2 items passed, 1539 s
  PASS  lvs          11 of 11 items passed, 1844 s
  PASS  mutants      2 of 2 items passed, 2153 s
  PASS  drc          3 of 3 items passed, 3617 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... synth_cells=26970 ... cell_area_um2=9.0618e+05 wire_length_um=3.2112e+06 power_mw=122.33 period_ns=11.76 setup_slack_ns=1.1181 hold_slack_ns=0.065065 ...
  SIGNOFF PASS zbp_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=====================  ==========================================================
Figure                 Run t9
=====================  ==========================================================
Setup, slow            +1.118 ns (func and bist); shift +3.284 ns
Hold                   +0.065 ns (fast, every mode); slow +0.186 ns func, +0.263 ns shift
Clock skew (sign-off)  0.517 ns; port skew 0.321 ns; clock slew 98 ps
IR drop                VSS 1.014%, VDD 0.608% (at most 1.1%), worst at u_part3
Power                  122.33 mW, of which 100.72 mW the four partitions at 25.16 mW each
DRC, LVS               pass, pass
=====================  ==========================================================

The lock check had nothing to compare in the clone's folder, which has no
locked limits beside it. ``signoff lock`` in the project's own checkout,
whose limits files are those of commit fad71b8, gives::

  pass files: 0 of 2 locked files are missing or changed
  LOCK PASS

With the partition's sign-off report in place, sign-off counts each
partition with the power of its own run (note: "each zbp_part counts with
the 25.16 mW of its own run") in the top's power and IR analysis. Run t6's sign-off, beside which the partition's report was being
rewritten, noted instead that a partition's power was only what Liberty and
power.macro_mw state, and its views carry none. The
top's IR drop rose from run t6's 0.15% to 1.01% with the partitions'
current, the worst point now over u_part3, the partition farthest from the
supply points, against the top's share of 1.1%.

Own checks
----------

``make signoff`` then built the 28 hand-off views (``make views``) beside
the own checks (``make signoff-checks``), which all passed::

  flat_timing: PASS
  clock_tree: PASS
  check_xprop: figure xprop 0 unknown of 3381 samples, limit 0
  check_clock_gating: figure clock_gating 99.4% (zbp_part 98.6%, zbp_top 98.6%), limit 90% at every level
  check_sram_enable: PASS
  check_power: figure power_idle 9.3% of full-load cell power, limit 15%
  check_power: figure power_partial 59.9% of full-load cell and SRAM power, limit 60%
  check_scan_chains: zbp_top: 16025 of 16025 flops on 12 chains
  check_floorplan_top: PASS
  signoff-checks: all passed

=====================  ==========================================================
Own check              Run t9
=====================  ==========================================================
Flat setup             +0.970 ns (func and bist, slow); shift +3.144 ns
Flat hold              +0.004 ns (func and bist, fast, inside u_part3); shift +0.025 ns
Clock tree, slow       core_clk 4.481 to 4.904 ns, skew 0.422 ns
Clock tree, typ, fast  skew 0.327 ns and 0.243 ns
Power                  full 148.349 mW, idle 7.244 mW (9.3% of cell power), partial 88.839 mW (59.9%)
Scan                   12 chains, 1,059 flops in each partition chain, 1,888 in the top's
=====================  ==========================================================

The flat hold at the fast corner, +0.004 ns, lies inside a partition, from
a March engine's address register into its SRAM, where the partition's own
sign-off reads +0.031 ns; flat timing reads a block's internal paths a few
picoseconds worse than the block alone.

After make signoff
------------------

``make bist-netlist`` in the same clone, on this run's routed netlists and
partition r10's, passes: BIST through the TAP on good SRAMs, with the ring
SRAMs faulted, and with one SRAM in every partition faulted::

  bist_netlist: good MBIST 02 02 02 02, STATUS f480 f480 f480 f580 f400
  bist_netlist: ring MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: part MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: PASS

``signoff run --release`` passed on the partition of this build (29
passed, record compared). On the top it was started after ``make signoff``
ended, and when this record was written 23 checks had passed and none had
failed, with LVS, rtl, mutants and DRC still running; it has no verdict.
