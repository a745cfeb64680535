zbp_top run t6: ring March engines gated, clock limits met flat
================================================================

This run rebuilt the top from synthesis with ``make final-top`` (8 threads)
in a build folder of its own, on the views of partition run r9, and was
then moved into ``build/`` with the folder paths in its stage checksums
rewritten to match. Every stage's inputs equal those of commit b271f7a, as
its checksums show. It has the flow of run t5 (``zbp_top_t5.rst``) and one
RTL change: the four ring March engines are clocked through their own gate,
open from a start until they finish, as the partition's engines are. Run
t4's power breakdown had them drawing 1.2 mW with no BIST run.

.. image:: zbp_top_routed_t6.png
   :width: 600

Flow
----

The tree stage removed 84 single-load clock buffers, moved 2,304 tree
buffers to the centre of their loads and added 550 chain buffers, with the
latest sink at 4.37 ns on placement parasitics. Global routing took 16
minutes with no overflow (9.8% of the resources) and added 100 chain
buffers, and detailed routing took 24 minutes. In the ECO, on extracted
wires at the slow corner, core_clk's sinks lay within 4.29 to 4.85 ns; 63
chain buffers, 116 resized cells for setup and 270 hold buffers for 288
endpoints followed, and every signal net was routed again.

::

  [INFO FLW-0979] core_clk: latest sink 4.854 ns at the slow corner on spef parasitics, against the plan's 4.7 ns
  [INFO FLW-0952] core_clk: 23 groups, sinks from 4.286 to 4.854 ns at the slow corner on spef parasitics
  [INFO RSZ-0032] Inserted 270 hold buffers.
  [INFO FLW-0968] 333 cells added; 42885 signal nets to route again

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 9 --record``, beside the partition's
second sign-off on the same RTL (``signoff run signoff/zbp_part.toml -j 4
--record``, SIGNOFF PASS with 29 passed, since its first one was outdated
by the change to ``rtl/zbp_top.sv``). When this record was first written 25
checks had passed, slack was open, and DRC and LVS were still running.

The run did not end in a verdict. LVS ended in an error::

  ERROR lvs          11 of 12 items passed, 1269 s
          error inside/zbp_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

because the partition's sign-off, started beside it, empties its folder
first and had not yet written its report when the top's LVS looked for it.
The run was stopped after 105 minutes with the DRC decks unfinished. ``make signoff`` now starts the top's sign-off only
once the partition's has ended. Electrical, clocks (port skews and clock
slew), IR, routing, antennas, equivalence, rtl, crossings, gatesim,
coverage and mutants pass. On run t5, whose layout the same ECO routed, DRC
and LVS passed.

The one open check is slack, under its pending row::

  fail setup/func/slow_1p08V_125C: -0.000608 ns (at least 0), u_ring2/u_macro/A_DOUT[43]
    to u_rebin/g_capture[2].word[43]$_DFF_P_/D; 1 of 16242 endpoints miss
  fail hold/shift/slow_1p08V_125C: -0.14238 ns (at least 0), u_cfg/bist_state[2]$_DFF_PN0_/Q
    to u_tap/u_status_sync/meta[11]$_DFF_PN0_/D; 9 of 23341 endpoints miss
  fail hold/shift/fast_1p32V_m40C: -0.053747 ns (at least 0), scan_in[10]
    to u_cfg/g_table[20].view_word[26]$_DFF_PN0_/SCD; 14 of 23341 endpoints miss

Flat checks
-----------

``make check-clock-tree`` passes::

  func slow    core_clk  15371  4.511  4.899  4.702  0.388  PASS
  func typ     core_clk  15371  2.830  3.084  2.951  0.254  PASS
  func fast    core_clk  15371  1.887  2.071  1.959  0.183  PASS
  shift slow   tck       16059  4.603  4.991  4.798  0.388  no limit

The top's own sinks lie within 4.511 to 4.848 ns at the slow corner and
each partition's within 0.19 ns of its own. Under tck, the view registers
that t4 clocked 2 ns early lie within the core tree's spread.

``make flat-timing`` misses in three places, the same ones as sign-off, a
little further because it reads the kit's library, which is slightly
slower than the flow's copy::

  flat_timing: FAIL func slow: setup slack -0.054 ns, TNS -0.117 ns, 3 endpoints
  flat_timing: FAIL shift slow: hold slack -0.237 ns, TNS -2.289 ns, 19 endpoints
  flat_timing: FAIL shift fast: hold slack -0.123 ns, TNS -1.636 ns, 31 endpoints
  flat_timing: FAIL bist slow: setup slack -0.054 ns, TNS -0.117 ns, 3 endpoints

``make checks`` passes on runs r9 and t6: no unknown control output in
3,381 samples, 99.4% of the flip-flops behind clock gates, every SRAM
enable proved and counted, idle power at 9.3% and partial-load power at
60.0% of full load (89.23 of 148.73 mW, typical corner, SRAM power from
its typical-only Liberty). The top's own cells take 23.74 mW at full load
and 22.97 mW at partial load, against 27.15 and 26.26 mW in t4; the ring
March engines, 1.2 mW in t4, now take 1 uW without a BIST run. The
breakdown by level, unit and kind is in ``doc/checks.rst``.

``make check-scan-chains`` shifts all twelve chains on the routed netlists
(1,059 flops in each partition chain, 1,888 in the top's), ``make
bist-netlist`` passes on good SRAMs, a ring SRAM fault and partition SRAM
faults (``bist_netlist_t6.rst``), the floorplan checks pass on both final
databases, and ``make views`` writes all 28 hand-off views from runs r9
and t6.

==========================  ======================================  ======================================
Item                        t4                                      t6
==========================  ======================================  ======================================
Flat insertion, slow        4.81 to 6.55 ns                         4.511 to 4.899 ns
Flat skew, slow/typ/fast    1.741 / 1.064 / 0.715 ns                0.388 / 0.254 / 0.183 ns
Chain buffers               3,019                                   713
Setup, slow (sign-off)      -0.040 ns (ring March compare)          -0.0006 ns (ring SRAM into rebinner)
Hold, func (sign-off)       -0.137 ns (slow), 5 endpoints           met
Hold, shift (sign-off)      -1.56 ns, 92 endpoints                  -0.142 ns (slow), 9 endpoints
Port skew, tck / core_clk   1.96 ns / 0.524 ns                      within limits
Slew and capacitance        1 SRAM pin 25 ps over                   none over
Partial-load power          60.7% (missed)                          60.0%
Idle power                  8.8%                                    9.3%
==========================  ======================================  ======================================

Not met
-------

- Setup at the slow corner misses by 0.6 ps on one ring SRAM output into
  the rebinner's capture register, 0.054 ns on three in the flat check.
- Shift hold misses at the slow corner from ``u_cfg/bist_state`` into the
  TAP's status synchronizer (up to 0.142 ns, 9 endpoints), and at the fast
  corner on the scan inputs into the heads of chains 9 and 10 (up to
  0.054 ns). The functional constraints leave the scan inputs untimed for
  hold, and the ECO repairs on the functional constraints alone. The ECO
  now times the scan inputs against core_clk with 0.2 ns of margin (commit
  e1c385d), which no run has used yet. The TAP synchronizer paths need the
  shift mode's own repair, which the ECO does not have.
- No clean-checkout ``make signoff`` has been run on commit b271f7a, whose
  inputs every stage of this run equals.
- Sign-off's IR drop at the top (VDD 0.14%, VSS 0.15%, against 0.82% and
  1.02% in t4) counts the partitions only through their timing views, which
  carry no power, so the partitions' current through the top's straps is
  left out. That holds for every top run so far.
