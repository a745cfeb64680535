zbp_top run t4: balanced tree and late March compares
=====================================================

This run rebuilt the top from synthesis to GDS at 8 threads on the views of
partition run r7, with ``make final-top`` in a build folder of its own, and
then ran the whole sign-off once with ``--record``, after its folder had
been moved into ``build/`` with the folder paths in its stage checksums
rewritten to match. It has the changes of
run t3 (``zbp_top_t3.rst``) and four more:

- The March compares behind the ring SRAMs (``u_ring_march*/mismatch``) are
  balanced 0.9 ns after the other sinks. The ring SRAMs' read takes 9.52 ns
  of the 11.76 ns period at the slow corner, and t3's global routes left
  that path 0.52 ns short.
- A wide point of the tree that is early as a whole takes its common delay
  before its children do. With the late compares, splitting every such
  point down to its registers had taken 5,934 chain buffers.
- The flow repairs setup to 0.1 ns.
- The delay chains' nets are routed without the clock's non-default rule
  (``before_grt.tcl``), as described under Flow.

.. image:: zbp_top_routed_t4.png
   :width: 600

Flow
----

The tree stage took 6.5 minutes. It removed 69 single-load buffers of the
tree builder, moved 2,239 tree buffers to the centre of their loads, added
532 buffers on long clock wires and put 97 strong buffers after the root
mux, the root gates and the clock gates. Balancing took six rounds for
core_clk and added 2,876 buf_2 to its groups and 143 to view_clk's. At the
slow corner on placement wires, with the March compares counted 0.9 ns
early, core_clk's sinks then lay within 5.18 to 5.40 ns and view_clk's
within 2.58 to 2.81 ns. The stage's repair left setup at +0.11 ns and hold
at +0.09 ns with 1,700 hold buffers.

The first global routing was stopped after 70 minutes. The clock nets are
routed on Metal4 and Metal5 with a non-default rule, which the delay chains'
nets had taken from the nets they were cut from, and the chains crowd them
around the 64 table gates of ``u_cfg``. The global router reached no
overflow only after dropping the rule from 35 chain nets, and each later
incremental route inside the repairs dropped it from more, with 30 extra
passes each time: the repair of slew and capacitance took 17 minutes and
setup and hold repair 25, against under a minute each in run t2, and the
repair of long wires had not ended after 31 minutes. ``before_grt.tcl``
now routes the 2,557 chain nets that had the rule without it. The second
global routing stage took 8 minutes, with no overflow (10.3% of the
resources). Its repair left setup at +0.129 ns, the March compares
included, and hold at -0.025 ns on one ``u_img_add`` register, and the
repair of long wires added 605 buffers on 434 nets.

Detailed routing took 30 minutes, against 57 in t2. It went from 16,384
violations after the first pass to none, and one antenna round added 13
diodes, after which the router's check found no antenna violation. The
final database and GDS took under 3 minutes.

Sign-off
--------

``signoff run signoff/zbp_top.toml -j 10 --record``::

  SIGNOFF FAIL zbp_top (not signed off): 26 passed; failed: ir; open: slack,
  clocks, electrical; not applicable: frozen, rebuilt, faults, record

DRC, LVS, routing, antennas, gatesim, equivalence, crossings, coverage and
mutants pass, and the kit's DRC deck finds no marker. ir failed only on
t2's pending row, under which nothing failed any more, and that row has
since been removed. The other failures stand as pending rows with t4's
figures.

==========================  ======================================  ======================================
Item                        t2                                      t4
==========================  ======================================  ======================================
Setup, slow                 -0.738 ns (ring SRAM to March)          -0.040 ns (same path, 1 endpoint)
Hold, func                  -0.597 ns (slow), 71 endpoints          -0.137 ns (slow), 5 endpoints
Hold, shift, slow           -3.44 ns, 129 endpoints                 -1.56 ns, 92 endpoints
Capacitance, slow           23 pins, worst 810 fF (600)             none over
Slew, slow                  32 pins over                            1 pin, 0.620 ns (0.595), SRAM input
Clock slew, typical         644 ps (150)                            passes
Port skew, tck, shift       3.10 ns (1.5)                           1.96 ns
Port skew, core_clk         passes                                  0.524 ns (0.5)
VDD drop                    5.52% (1.1%)                            0.82%, VSS 1.02%
DRC markers                 0                                       0
==========================  ======================================  ======================================

The flat checks on t4 (``make flat-timing check-clock-tree``) give func
setup -0.129 ns and hold -0.273 ns at the slow corner, shift hold -1.658
ns, and core_clk reaching its sinks in 4.81 to 6.55 ns with 1.74 ns of skew
at the slow corner. The own checks (``make checks``) pass xprop, clock
gating (99.3%), SRAM enables and idle power (8.8%), and partial-load power
misses at 60.7%.

Not met
-------

- Shift hold and the tck port skew. The view clock's tree is about 2 ns
  shorter than the core clock's, and in scan test tck takes both, so the
  view FIFO launches into the core domain's synchronizers 1.56 ns early.
  The view groups should be balanced to the core's insertion as seen
  through the root muxes, as the TAP's already are.
- Flat insertion and skew. The balance held within 0.22 ns on placement
  wires and spread to 1.74 ns once extracted, with the latest sinks 1.2 ns
  later than the estimate. The March compares' 0.9 ns of useful skew also
  counts against the global skew. Balancing again after routing, on
  extracted wires, has not been tried.
- One ring March compare misses setup by 0.040 ns, five scan paths among
  the configuration table words miss hold by up to 0.137 ns at the slow
  corner, and three partition outputs into ``u_img_add`` miss hold by
  0.033 ns at the fast corner.
- One ring SRAM input is 25 ps over its slew limit, and core_clk's port
  skew is 24 ps over in func and bist.
- Partial-load power misses by 0.7 points. The 3,019 buf_2 of the delay
  chains and the hold buffers are part of the top's power in both loads.
