zbp_top run t7: ECO rework on run t6's routed database
=====================================================

This run took run t6's detailed-routed database (``5_2_drt.odb``, every
stage's inputs equal to commit b271f7a) and ran only the ECO stage and the
final steps again, by hand through the flow's ``run`` target with the
stage's own commands (``flow/zbp_top/eco.tcl``, then fill, finish and GDS,
8 threads), since the placement change of the same day would have restarted
``make`` from the floorplan. The layout is run t6's (``zbp_top_routed_t6.png``
of that run) apart from the ECO's cells. It decided the ECO of commit
d7bb704.

First attempt: hold repair in scan shift in a second session
------------------------------------------------------------

Run t6 missed hold in scan shift on paths that the functional constraints
leave untimed for hold: core registers into the TAP's status and BIST
synchronizers (-0.142 ns at the slow corner) and scan inputs into chain
heads (-0.054 ns at the fast corner). The first attempt split the ECO in
two sessions: the functional balance and repair, then a session that read
``constraints/zbp_top/shift.sdc`` and the first session's parasitics and
ran ``repair_timing -hold``. Its timing was wrong::

  worst slack min -4.50
  worst slack max -1.76
  [INFO RSZ-0046] Found 11648 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3426 hold buffers.

A setup miss in a mode with a 50 ns period and 11,648 hold misses where
sign-off saw 23 show that the parasitics no longer described the netlist:
the first session's balance and repair had changed clock and data nets
after the extraction (``STA-1651``, instances no longer on the nets that
the SPEF names). The run was stopped before routing and the second session
dropped.

Second attempt: the ECO as committed
------------------------------------

One session again, with three additions:

- the ring SRAMs are clocked 0.3 ns ahead of the latest core register; on
  t6's database none needed a chain buffer taken back (they came at 4.47 to
  4.55 ns against 4.85 ns), and the balance, counting them 0.3 ns later, no
  longer padded them up as run t6's ECO had;
- a delay cell ahead of each of the 37 synchronizer first stages;
- the scan inputs timed for hold on core_clk, the view inputs on view_clk,
  each with 0.2 ns of margin.

::

  [INFO FLW-0802] u_ring2/u_macro/A_CLK at 4.494 ns, latest core register 4.854 ns: 0 chain buffers to take back
  [INFO FLW-0805] 37 synchronizer inputs delayed
  [INFO RSZ-0032] Inserted 266 hold buffers.
  [INFO FLW-0968] 369 cells added; 42885 signal nets to route again

Results
-------

``signoff run signoff/zbp_top.toml --only timing,electrical,clocks -j 5``
(not a sign-off, so nothing was recorded in ``signoff.csv``): parasitics,
electrical, corners, constrained, clocks, exceptions and sdc pass, and slack
passes in every mode and corner, so that the pending row for it fails as
stale::

  FAIL  slack        60 of 61 items passed, 110 s
          fail pending/*: nothing fails under the pending row zbp_top:slack: remove the row
  figures: period_ns=11.76 setup_slack_ns=0.097122 hold_slack_ns=0.03099 ...

=============  ==========================  ==============================================
Figure         Run t6                      Run t7
=============  ==========================  ==============================================
Setup, slow    -0.0006 ns (u_ring2 read)   +0.097 ns (u_ring0 into g_capture[0].word[18])
Shift hold     -0.142 ns slow, -0.054 fast  +0.181 ns slow, +0.031 ns fast (scan_in[8])
=============  ==========================  ==============================================

``make flat-timing`` (kit library) fails on one endpoint::

  func slow    0.044      0.000      0.170     0.000
  shift fast   4.037      0.000      -0.022    -0.022
  flat_timing: FAIL shift fast: hold slack -0.022 ns, TNS -0.022 ns, 1 endpoints

The endpoint is scan_in[8] into u_view_fifo/u_wr_rst_sync/stage[1], the
head of chain 8, a view_clk register, which the margin on core_clk did not
reach. Commit d7bb704 therefore times the scan inputs on all three clocks;
that change was not run on this database.

``make check-clock-tree`` passes: core_clk reaches its 15,371 sinks in
4.452 to 4.952 ns at the slow corner (0.501 ns), 2.804 to 3.135 ns at
typical (0.331 ns) and 1.877 to 2.101 ns at fast (0.223 ns). The spread
grew from run t6's 0.388 ns by the ring SRAMs' lead, as planned.
