Zelkova-BP scan test
====================

Zelkova-BP has full scan. Every flip-flop of the top and of the partitions is a
mux-D scan flop (``sg13g2_sdfrbpq_1`` or ``_2``) whose SCE pin is scan_en. While
scan_mode is 1, the root muxes in ``zbp_clk_ctrl`` send tck to the core and view
trees, the clock gates are held open by scan_en, and ``zbp_rst_sync`` passes each
reset pin straight to its domain. The tester then shifts with scan_en at 1 and
captures with scan_en at 0, on tck at 20 MHz.

The floorplan step of each level swaps the flops for their scan twins
(``flow/common/scan.tcl``). After global placement, ``flow/common/scan_stitch.tcl``
stitches the chains by location, so that repair, the clock tree and routing see
the chains as ordinary nets.

Chains
------

The top has twelve chains. Chains 0 to 7 run through the partitions, two in each,
from scan_in[2p+k] through chain k of ``u_part<p>`` to scan_out[2p+k]. The RTL
connects these ports, and the partition's own flow stitches the inside. Chains 8
to 11 run through the top's own flops. You shift as many tck cycles as the
longest chain has shift stages.

=======  ===========================================  ======  ============  =======
Chain    Flops, by clock tree in shift order          Flops   Shift cycles  Lockups
=======  ===========================================  ======  ============  =======
0 to 7   partition core tree                          1,059   1,059         0
8        view 589, core 1,201, TAP 97                 1,887   1,887         2
9        core                                         1,887   1,887         0
10       core                                         1,887   1,887         0
11       core 1,886, then the TAP's tdo flop          1,887   1,886         0
=======  ===========================================  ======  ============  =======

A full load therefore takes 1,887 cycles, or 94.35 us at 20 MHz. The
partitions' chains are shorter because their ports are fixed at two a
partition, and 16,020 flops on twelve equal chains would take 1,335.

The figures come from partition run r11 and top run t10, whose stitching
reported them, and ``make check-scan-chains`` traced the same lengths on the
routed netlists of both runs and shifted every chain correctly. In run t9 a
full load took 1,888 cycles. The top's own flops are five fewer in run t10
(7,548), after ``u_img_in`` was rewritten to delay the image words in a
ring of entries.

Stitching
---------

The hook finds the chains to stitch from the netlist. A chain is open when its
scan_out port is driven by a tie cell and its scan_in port drives nothing, as the
RTL leaves it. The hook then works in these steps:

1. It traces each scan flop's clock back through buffers, inverters and clock
   gates to its root, which is a port or a root mux, and counts the inversions on
   the way. Flops of one root and edge form one tree. In shift mode the top has
   three: the core tree behind the core root mux, the view tree behind the view
   root mux, and the TAP tree straight from the tck port. The partition has one.
2. It lays the trees out west to east by their centroids, each tree's flops by x,
   with falling-edge flops last, and cuts this run into chains of equal length.
   A chain then changes tree only at the seams between trees, so the top needs two
   lockup latches in all.
3. Inside a chain it takes each tree's flops by nearest neighbour, starting
   beside the scan_in pin and going on from wherever the previous tree ended.
   A flop under another clock gate than the last one counts
   ``ZBP_SCAN_BRANCH_DISTANCE`` farther away, so that a chain takes one gate's
   flops in a run.
4. It joins the flops through SCD, with a buffer after scan_in and before
   scan_out, and removes the tie cell from scan_out.

============================  =============  =================================================
Variable                      Default        Meaning
============================  =============  =================================================
``ZBP_SCAN_CHAINS``           open chains    Indices of the chains to stitch. If you set it,
                                             the hook stops unless it equals the open chains.
``ZBP_SCAN_IN``               scan_in        Base name of the scan input ports
``ZBP_SCAN_OUT``              scan_out       Base name of the scan output ports
``ZBP_SCAN_BRANCH_DISTANCE``  0              Extra distance in um of a hop to a flop under
                                             another clock gate (100 in the top)
============================  =============  =================================================

Two neighbours under different clock gates share only the tree above both
gates. Their hop has almost no wire, so it must hold across the skew and the
derates of both branches below the gates, and the flow's hold repair pads it
with delay cells. In run t12, whose chains ignored the gates, 5,894 of the
top's 7,542 hops changed gate, and 244 of the 251 scan data pins under the
ECO's hold margin took their bit across a gate (``runs/zbp_top_t12.rst``). The
partition's flops are nearly all under a few gates per slice, and its
setting stays 0, which gives the chains of release 1.3. Each chain's line in
``3_scan_chains.rpt`` gives its number of gate changes.

In the partition the chains take about 30 mm of wire from flop to flop, and
repair_design then adds 83 buffers more than without them, while the worst
setup slack after placement stays at +0.39 ns (+0.41 ns without chains). The
top's four chains take about 105 mm.

Each level sources the hook with
``export POST_GLOBAL_PLACE_TCL = $(ZBP_COMMON)/scan_stitch.tcl`` in its
placement settings. The hook writes ``3_scan_chains.rpt`` into the level's
reports, with each chain's trees and lockups.

Lockup latches
~~~~~~~~~~~~~~

Where a chain passes from one tree to another, the hook puts an
``sg13g2_dllrq_1`` between them, with RESET_B tied high by its own
``sg13g2_tiehi`` and GATE_N on the clock net of the flop before it. The latch is
transparent while that clock is low, so it holds the launched bit for half a tck
period, and the next tree may clock up to that much later without a hold miss. The latches are named ``scan_chain<N>_lockup<M>`` and are the only latches
of the design, which the top's sign-off configuration allows.

A falling-edge flop takes no latch and adds no shift cycle. The TAP's tdo flop,
clocked on the falling edge of tck, ends chain 11 for that reason, which leaves
it half a period of margin from the core flop before it.

Synchronizers
~~~~~~~~~~~~~

A synchronizer's first stage must feed nothing but its second stage, so no chain
segment may end on one, because it would then drive a lockup latch or a scan_out
port. The hook marks as first stages the flops whose data input is a constant
with a reset of its own, as in ``zbp_rst_sync``, and the flops whose data comes
through plain logic from a flop of another root. When a segment would end on
one, the hook swaps it with the nearest flop before it that is not. The mark is
wider than the synchronizers (76 flops at the top, of which 42 are first
stages), which costs a little ordering freedom and nothing else.

A flop whose output reaches a flop of another root through plain logic, the
source of a crossing, must not end a chain either: its output would also
drive the scan_out port, which sign-off's crossing check fails as a
synchronizer's source reaching a port. The derivative's top mends this after
the stitch (``flow/zbp_top_a4/after_gp.tcl``): where a chain that ends on a
top flop ends on such a source, the source trades places with the nearest
flop before it in the same clock root that is no source, no first stage and
reset, and the hook stops if none lies within 32 steps. The 12-angle top's
hook does not run this mend, and its chain ends pass the crossing check
(run t25).

No flop of the design is left out of a chain. The clock gates' own latches
are not scan elements. The spare flops (``spare_*``, plan section Spare cells)
are added after the stitch with every input tied low, and stay off the
chains.

The shift check
---------------

``make check-scan-chains`` checks both levels. It reads each level's final
netlist, or until routing exists a netlist that it writes from the placed
database, and for the top also the partition's. With ``TOP_VARIANT=eco`` it
checks release 1.5's revised top alone, from the ``6_final.v`` of the flow
variant ``eco`` with release 1.4's partition inside it (Zelkova-BP design
checks, The revised top). It then works in two steps.

First it traces every chain through the netlist, from scan_in[k] through buffers,
inverters, lockup latches and partitions to scan_out[k]. A chain that forks,
ends early or reaches another scan_out fails here, and so does every flop that no
chain reaches. Flops whose instance name begins with ``spare_`` are left out of
that rule and counted, and a spare flop on a chain fails the check. The trace gives each chain's length in shift cycles, which counts
its rising-edge flops, and its polarity.

Then it shifts patterns through all chains at once in Verilator, on the netlist
with cell models generated from the kit's typical Liberty (and ``tb/models`` for
the clock gate, which Liberty does not describe). The bench holds scan_mode and
scan_en at 1, the other clocks at 0 and the resets high after a short pulse, and
clocks tck at 50 ns. Each chain gets, in turn, a run of 0s and a run of 1s as long
as the chain, a walking 1, a walking 0 and random bits. Every output bit is
compared with the input bit exactly one chain length earlier, and any difference
fails the chain.

The check prints the netlists that it read, each chain's length, lockups and
falling-edge flops, and PASS or FAIL for each chain. It exits with 1 on a failed
chain, and with 2 when it cannot read or run something. Its work files are in
``build/scan/<level>``.

=========  ===========================  =================  ==========  ===============
Level      Netlists                     Verilator build    Shift       Result
=========  ===========================  =================  ==========  ===============
zbp_part   routed (run r11)             19 s               under 1 s   2 chains PASS
zbp_top    routed top and partition     63 s               under 1 s   12 chains PASS
           (runs t10 and r11)
=========  ===========================  =================  ==========  ===============

Seen to fail
~~~~~~~~~~~~

``make check-scan-faults`` applies each deliberate fault in ``tests/faults`` to the
partition's database and runs the check on the result, and it passes only when
the check fails on every fault. The first two faults last ran on the routed
partition of run r6, and the two spare faults on a placed partition with
spares.

=====================  ============================================  ==========================================================
Fault                  What it breaks                                What the check printed
=====================  ============================================  ==========================================================
scan_enable_low        SCE of one flop tied low, so that flop        ``chain 0: FAIL, 1783 of 5295 bits wrong, first at cycle
                       takes its functional D in shift               2099``
scan_chain_cut         SCD of one flop left open                     ``chain 0: FAIL, broken: ...base_s5[7]$_DFF_P_ feeds 0
                                                                     scan inputs``, and 1,059 flops on no chain
scan_flop_off_chain    one flop bypassed in its chain                ``FAIL, 1 flops on no chain``
scan_spare_on_chain    a spare flop stitched into a chain            ``FAIL, 1 spare flops on a chain``
=====================  ============================================  ==========================================================

In both cases chain 1 still passed.

What is not checked
~~~~~~~~~~~~~~~~~~~

The models have no delays, so the check proves connection, order, polarity and
length, but not shift timing. Hold across trees, the lockup latches' margin and
the tester's strobe on scan_out are left to sign-off's shift mode. The models are
two-state, so an unknown value in a chain is not seen here either. The check has
run on the routed netlists of runs r6 and t1, with every chain ending on a
flip-flop that the reset clears, and last on those of runs r11 and t10.
