zbp_top_a4 run t3: the top on run r2's partition, with its ECO
===============================================================

Run t3 rebuilt the derivative's top from its floorplan on the views of
partition run r2 (the c1 clock tree, 1.634 ns mean insertion), in the build
folder of r2, with ``make route-top`` and ``make final-top PRODUCT=a4
FLOW_THREADS=4 BUILD=...`` at 8 threads. Synthesis was taken over from run
t2's folder: its inputs are the same content, so its stamp did not change.
Unlike run t2, the top's ECO ran, after the two faults below were found and
fixed.

.. image:: zbp_top_a4_routed.png

Clock tree
----------

The first start stopped in the tree's hook with ``FLW-0973 clock net
clknet_0_u_ring_ctrl/clk_din still has 9 loads``: cloning a buffer adds a
load to the net above it, which one pass over the nets had already left at
the limit. ``flow/common/after_cts.tcl`` now repeats the pass until none
clones (5 clones in 3 passes here). The partition's r2 log shows no net over
the limit after its single pass, so the change leaves the partition as
built. With r2's views the top's sinks come earlier than in t2:

===========================================  ==========================
Stage (slow corner, flow's parasitics)       core_clk sinks
===========================================  ==========================
after the tree (placement parasitics)        latest 4.130 ns
global routing, after the balance            4.047 to 4.212 ns
ECO, extracted wires, after the balance      group centres 4.460 to 4.582 ns
===========================================  ==========================

against 4.27 to 4.74 ns in run t2's ECO. Setup +0.53 ns and hold +0.09 ns
after the tree's repair, +0.56 and +0.09 ns after global routing.

The ECO's two faults
--------------------

**Live cells replaced.** In trial B of run t2, and again here, the first
antenna round's database could not be read back (an assertion on a
master's terminal list in read_db). Creating 60,000 cells in copies of
the ECO's databases showed that the ECO's written database listed the ids
of five live cells among its free ids (u_cfg/_325_ twice, u_cfg/_319_,
u_rebin/_14645_ and DECAP_40056), so that the next cells created (the
antenna round's diodes; after it, the fill cells) took their places.
Databases written at each step of the ECO, with the same probe, placed the
fault between the decap gap and the write: the ECO set the placement
status of its held cells back through handles that it had taken at the
start, and the repair and the decap gap had destroyed some of those cells,
so the writes went into freed entries. ``flow/common/eco.tcl`` now keeps
the held cells by name and skips those that are gone. The ECO's database
of this run then gave no live id for 60,000 new cells. The antenna round
(``flow/common/eco_antennas.tcl``) stops if a diode takes a live cell's id.
The 12-angle top's ECO database in the build folder gave no live id either,
with the same probe.

**Global reroute.** The first ECO of this run routed every net globally
again in its routing session. Its repair on extracted wires had left setup
+0.56 ns and hold +0.10 ns, but sign-off of that database read::

  FAIL  slack        setup/func/slow: -1.7702 ns, u_rebin/bank00[0] to u_rebin/delta0_5[16]; 14 endpoints
                     hold/func/slow: -0.33344 ns, u_view_fifo/g_entry[5].entry[28] to g_entry[6].entry[28] SCD; 3 endpoints
  FAIL  electrical   slew 2.807 ns at u_view_fifo/fifo_delay_1728194/A (2.507)
  FAIL  clocks       clock pin slew 281.75 ps at u_view_fifo/g_entry[10].entry[11] CLK; 8 pins

and passed lock, design, size, structure, antenna, equiv, crossings,
placement, bench, grid, coverage, parasitics, corners, macros,
constrained, exceptions, sdc, power, gatesim, routing and ir. Its global
route had four overflowing routing cells between the view FIFO and the
rebinner, where the misses lie. The ECO now routes globally only what it
changed (``global_route -start_incremental`` before its edits,
``-end_incremental`` after), so that unchanged nets keep the routing
stage's guides, and the routing session (``flow/common/eco_route.tcl``)
routes in detail only. That ECO's antenna rounds inserted 150, 2 and 1
diodes (108, 2 and 1 violations) and the fourth found none.

Sign-off's lvs stopped with an error on that run::

  ERROR lvs  inside/zbp_part_a4: nothing shows that this macro is clean:
             give its SPICE as netlist, or give its gds and sign that off first

although run r2's report (SIGNOFF PASS, lvs passing on that GDS) stood
at the configured path; r2's ``lvs`` folder held no files. The partition's
sign-off was run again into the same folder ahead of the second ECO's
sign-off.
