zbp_top run t8: capture registers at the ring SRAMs' outputs
===========================================================

This run rebuilt the top from the floorplan with ``make final-top`` (8
threads) in a build folder of its own, on partition run r9's views, with
the flow of commit 767b7cc: the ring SRAMs' capture registers placed in
front of their A_DOUT pins (``flow/zbp_top/capture_place.tcl``), and the
ECO of run t7 with its target capped at the latest core register. Its first
trial placed the registers in placement regions, and the global placer
diverged at once (``GPL-0304``, step length nan); its second had the ECO's
target raised to 5.02 ns by a ring SRAM's BIST clock pin counted 0.3 ns
late, and was stopped in the ECO. The figures below are from the third.

.. image:: zbp_top_routed_t8.png
   :width: 600

The ring channel, x 40 to 1,700 um and y 600 to 1,080 um, between the north
and the south ring SRAMs:

.. image:: zbp_top_ring_t8.png
   :width: 600

Placement
---------

Each of the 256 capture registers now stands 35 to 37 um on average from
its SRAM output pin, at most 59 um (run t6: 269 to 887 um on average per
bank, up to 1,276 um), measured on the final databases from pin centre to
register centre.

Flow
----

The tree stage removed 86 single-load clock buffers and added 540 chain
buffers (latest sink 4.52 ns on placement parasitics) and 1,661 hold
buffers. Global routing ended with no overflow (9.73% of the resources),
59 chain buffers and 310 hold buffers. The ECO found the ring SRAMs at 4.49
to 4.62 ns against a latest core register at 4.87 ns, so none needed a
chain buffer taken back, and added 38 chain buffers, 37 synchronizer delay
cells and 331 hold buffers; it needed no setup repair. Detailed routing
after the ECO ended with no violations and no antenna violation. In all
the tree took 637 chain buffers (run t6: 713) and 2,302 hold buffers.

::

  [INFO FLW-0979] core_clk: latest sink 4.866 ns at the slow corner on spef parasitics, against the plan's 4.7 ns
  [INFO FLW-0805] 37 synchronizer inputs delayed
  [INFO RSZ-0032] Inserted 331 hold buffers.
  [INFO FLW-0968] 406 cells added; 41908 signal nets to route again

Results
-------

``signoff run signoff/zbp_top.toml --only timing,electrical,clocks -j 5``
(not a sign-off; nothing recorded)::

  PASS  slack        60 of 60 items passed, 108 s
  figures: period_ns=11.76 setup_slack_ns=1.1181 hold_slack_ns=0.065065 ...
  SIGNOFF PARTIAL zbp_top (not signed off): 8 passed; not run: ...

Parasitics, electrical, corners, constrained, clocks, exceptions and sdc
pass as well. ``make flat-timing`` passes in every mode and corner::

  mode corner  setup WNS  setup TNS  hold WNS  hold TNS
  func slow    0.970      0.000      0.120     0.000
  func fast    4.155      0.000      0.004     0.000
  shift slow   3.144      0.000      0.217     0.000
  shift fast   4.035      0.000      0.025     0.000
  bist slow    0.970      0.000      0.120     0.000
  bist fast    4.155      0.000      0.004     0.000
  flat_timing: PASS

``make check-clock-tree`` passes::

  func slow    core_clk  15371  4.481  4.904  4.711  0.422  PASS
  func typ     core_clk  15371  2.797  3.123  2.951  0.327  PASS
  func fast    core_clk  15371  1.860  2.103  1.959  0.243  PASS

=================  ====================  ==========================
Figure             Run t6                Run t8
=================  ====================  ==========================
Setup (sign-off)   -0.0006 ns            +1.118 ns
Hold (sign-off)    -0.142 ns (shift)     +0.065 ns
Flat setup         -0.054 ns             +0.970 ns
Flat hold          -0.237 ns (shift)     +0.004 ns (func, fast)
Clock, slow        4.511 to 4.899 ns     4.481 to 4.904 ns
=================  ====================  ==========================

The fast-corner flat hold of +0.004 ns lies inside a partition (a March
engine's address into its SRAM), where the partition's own sign-off reads
+0.031 ns. The rest of sign-off (DRC, LVS, IR, power, simulation) was not
run on this build; the clean-checkout run that followed covers it.
