zbp_top run t3: clock tree rebuilt, stopped in detailed routing
===============================================================

This run took the top from floorplan to global routing at 8 threads on the
views of partition run r7, with ``make final-top``. It was stopped in the
first pass of detailed routing once its global routes had shown the one
setup miss that run t4 then addressed, so it has no sign-off.

Changes against t2
------------------

- The two rows south of the partitions are gone (``rows.tcl``). Their top
  rail met no TopMetal1 stripe, since the stripes stop 8 um short of the
  partitions' halo, and t2 dropped 5.5% of VDD there.
- After global routing's hold repair, wires over 800 um are buffered and
  capacitance is repaired again with 40% of margin (``after_grt.tcl``).
- The clock tree stage (``flow/zbp_top/after_cts.tcl``) was rebuilt, as
  described below.

Clock tree
----------

t2's tree missed its own balance for three reasons, found by reading each
sink's arrival on t2's databases at the tree stage and after extraction:

- The balancing read each pin's ``arrival_max_rise``, the latest arrival of
  any clock. Across the root mux that was tck, not core_clk, so the core
  groups were balanced on tck's arrivals and the TAP's delay overshot.
- A partition's clock pin was counted twice, once as a register of its
  timing view and once with its own insertion.
- The tree builder left 1,760 of its 2,585 buffers more than 150 um from the
  centre of their loads. The view FIFO's entries hung on leaf wires of up to
  900 um, which gave t2's 644 ps of clock slew, and legalization then moved
  tree buffers by up to 360 um after they had been measured.

The stage now removes the tree builder's single-load buffers, puts every tree
buffer at the centre of its loads (leaves first), buffers clock wires over
400 um and holds the tree's cells in place. It reads each sink's arrival for
one clock at the slow corner and takes the SRAM clock pins in. A group is the
highest point of the tree whose sinks lie within 0.15 ns of each other. The
delay chains are buf_2.

==========================================  ===================
Tree stage, slow corner, placement wires    t3
==========================================  ===================
core_clk sinks, before balancing            -0.30 to 5.34 ns (1)
core_clk sinks, after balancing             5.13 to 5.34 ns
view_clk sinks, after balancing             2.49 to 2.73 ns
Delay buffers, core_clk and view_clk        3,885 (t2: 1,118 buf_4)
Hold buffers at the tree stage              2,725
Setup and hold after the stage's repair     -0.53 ns, +0.10 ns
==========================================  ===================

(1) The TAP's registers count at their arrival in scan test, where tck
reaches the core registers through the root mux, so they start earliest.

Global routing
--------------

The global router needed extra passes, and it dropped the non-default rule
of five delay-chain nets before it reached no overflow (11.1% of the
resources). The repair after the hold repair found 396 long wires and 95
capacitance violations and added 630 buffers. The global routes then left
setup at -0.517 ns after the flow's repair, on five March compare registers
of ``u_ring_march3``. In that path the ring SRAM's read takes 9.52 ns of
the 11.76 ns period at the slow corner, and the SRAM's clock came 0.64 ns
after the compare register's::

  u_ring3/u_macro/A_CLK        5.618
  u_ring3/u_macro/A_DOUT[25]   15.140   (9.522 ns read)
  u_ring_march3/mismatch[3]/D  16.764   slack -0.635 (global routes)

Every other endpoint was within 0.02 ns of meeting setup, and hold within
0.01 ns.

Next
----

Run t4 clocks the March compares 0.9 ns late and keeps 0.1 ns of setup
margin in the flow's repair. Its balancing lets a wide point of the tree
that is early as a whole take its common delay first, so that fewer chains
are needed, and counts 0.1 ns for each buf_2 of a chain.
