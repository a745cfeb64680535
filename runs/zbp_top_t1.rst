zbp_top run t1: first routed top
================================

This run took the top from synthesis to GDS on the views of partition run
r6, with ``make final-top`` at 8 threads, and ran the whole sign-off once
with ``--record``. The flow as of commit 8f694ef made it: the
clock tree hooks ``flow/zbp_top/before_cts.tcl`` and ``after_cts.tcl``, the
diodes of ``before_grt.tcl`` and the stages of ``mk/flow_top.mk``.

.. image:: zbp_top_routed_t1.png
   :width: 600

Flow
----

=====================  ===========  ==========================================================
Stage                  Time         Result
=====================  ===========  ==========================================================
Floorplan, placement   6 min        as in p9
Clock tree, repair     4 min        880 delay buffers, 3,072 hold buffers, flow WNS -1.59 ns
Global routing         6 min        no overflow, 10.9% usage, 564 diodes at partition pins
Detailed routing       38 min       18,172 violations after the first pass, 0 after the
                                    fifth, then three antenna rounds to 0
Final and GDS          4 min        the partitions' and SRAMs' layouts merged
=====================  ===========  ==========================================================

The flow's timing metrics were left out (``SKIP_REPORT_METRICS``): the
first global route stopped for half an hour in them, since scan_mode selects
the clock ahead of the constraints' reference pins.

Clock tree
----------

The stock tree builder gave the core registers 6.6 to 19 ns of insertion at
the slow corner in a trial on the same placement. Three causes showed in the
paths:

- It balances tck first, whose paths pass the root muxes into the core and
  view trees, and then padded the always-on registers with up to 55 delay
  buffers (5.4 ns).
- The single-strength root mux and clock gates drove the wire to their
  tree's first buffer, which the builder puts at the centre of the sinks:
  up to 2.6 mm and 1.7 ns.
- The core root gate took its clock from a leaf of the always-on tree, 1 to
  3 ns after the root.

The hooks now put the root muxes and gates beside their clock ports, build
the listed core and view nets only, follow each gate with a sg13g2_buf_16,
clock the root gates straight from their muxes, and delay each register
group (the registers below one gate or root) to the latest group's mean
arrival, the partitions counted with the 1.53 ns of their slow view.

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 8 --record`` took 46 minutes, 35 of
them in the DRC decks::

  SIGNOFF FAIL zbp_top (not signed off): 23 passed; failed: crossings, ir,
  drc, slack, clocks, electrical; open: levels; not applicable: frozen,
  rebuilt, faults, record

levels stays open while the partition's run is OPEN. Crossings failed only
because the top had no ``[[crossing]]`` entries; with
them (commit 832a544) ``--only crossings`` passes. gatesim passes all 24
runs, and lvs, routing, antenna, equiv, coverage and mutants pass.

=======================================  ============================================================
Miss                                     Cause
=======================================  ============================================================
setup -0.782 ns (slow, func and bist),   ring SRAM u_ring3 read into its March compare; the south
15 endpoints                             ring SRAMs' clock pins arrive about 0.8 ns after the rest
hold -0.323 ns (slow), -0.115 ns         March and ring registers into the SRAMs u_ring2 and
(fast), about 50 endpoints               u_ring3, for the same late SRAM clocks
hold -3.15 ns (shift, slow), 19          the TAP registers, on tck alone, launch into core
endpoints; scan_out[8] -2.21 ns          registers that tck reaches through the core mux and tree
port skew tck 4.19 ns (shift),           same cause; view_clk's were not balanced
view_clk 1.31 ns (func)
tck fanout 50, no tree under tck         tck was left out of the tree builder's nets
clock slew 544 ps (typical)              same
capacitance 822 fF against 600 fF        the rebinner's row broadcast to the four partitions,
(51 pins, slow)                          repaired with no margin
slew 2.90 ns at partition diodes         same nets
fanout 20 and 21 on two clock buffers    detailed routing's antenna diodes on clock nets
one DRC marker, TM2.bR at             a signal wire on TopMetal2 within 5 um of a wide strap
(652.4, 716.5) um                        over a parallel run of more than 50 um, a rule the
                                         router does not know
drop 5.16% (VDD) against 1.1%            the top row of the south band, at y 850 um under the
                                         partitions from x 1,927 to 5,171 um, whose rail gets
                                         no via from the straps; every other node is under 1.1%
=======================================  ============================================================

.. image:: zbp_top_ir_t1.png
   :width: 600

The IR map (``make ir-maps``, VDD, red at 1.1%) shows the drop rising
toward the south-west ring and the south edge away from the taps.

The flat checks on this database (``make flat-timing check-clock-tree``)
gave core_clk 4.08 to 5.61 ns of insertion at the slow corner, 4.45 ns on
average, and 1.53 ns of skew. The 53 sinks over 5.1 ns are the south ring
SRAMs, their March engines and a few registers in u_cfg, u_rebin and
u_ring_ctrl; 98% of the sinks lie within 4.09 to 4.81 ns. Power on the
routed netlists: idle 8.2% and partial load 60.8% of full load. Coverage
is 99.9% of lines and 99.8% of branches, and the mutants check catches
93.3%. The whole design holds 82,011 cells.

Next
----

Run t2 builds the tck tree, delays the TAP's groups to the core
registers' arrival in scan test, balances the view clock's groups, and
repairs slew and capacitance with 20% to spare. Still open after it: the
late ring SRAM clocks, the clock nets' antenna diodes, and the grid at the
row ends beside the partitions.
