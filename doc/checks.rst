Zelkova-BP design checks
========================

Seven targets of the requirements and of the layout are not measured by the
``signoff`` command: no control output is unknown after reset, at least 90%
of the flip-flops sit behind clock gates, no SRAM is enabled in a cycle
without an access, the idle and partial-load power stay within their shares
of full load, no supply wire or via carries more than its DC current density
limit, both levels hold spare cells for a metal-only change, and no gate of
the whole product, inside the partitions and SRAMs too, breaks the antenna
rule (Strict antenna check, below). The project
measures them with its own checks on the netlists and databases of both
levels.
Each check prints what it read, its figure and PASS or FAIL, and exits
non-zero on a fail or on anything it could not read or run.

Running the checks
------------------

=====================================  ======================================================================
Target                                 What it does
=====================================  ======================================================================
``make check-xprop``                   four-state simulation of the netlists after reset
``make check-clock-gating``            share of gated flip-flops at each level and in all
``make check-sram-enable``             enable proofs on the netlists, enable counts in the RTL runs
``make power``                         power of the full-load, idle and partial runs
``make check-power``                   idle and partial-load power against full load
``make check-current-density``         supply current density of both grids at 1.25 times full load
``make check-spares``                  spare clusters of both routed levels
``make checks``                        all of the above, each one run even when another fails
``make check-faults``                  each check on its deliberately broken input, which it must fail
``make check-current-density-faults``  the density check on four broken copies of the partition's analysis
``make check-spares-faults``           the spare check and the checks that leave spares out, on broken inputs
=====================================  ======================================================================

By default a check reads the latest stage of each level that exists in the
flow's results: ``6_final.odb``, ``5_route.odb``, ``4_cts.odb``,
``3_place.odb``, ``2_floorplan.odb`` and then the synthesized ``1_2_yosys.v``.
You choose another with ``PART_NETLIST`` and ``TOP_NETLIST``, for example
``make check-xprop TOP_NETLIST=build/zbp_top/results/ihp-sg13g2/zbp_top/base/1_2_yosys.v``.
A synthesized top is linked on the partition's abstract LEF
(``PART_ABSTRACT_LEF``).

The checks do not read the flow's files directly. ``scripts/checks_netlist.tcl``
reads each level in OpenROAD and writes a copy to ``build/checks/PRODUCT/netlist`` as a
database and as Verilog, in which every instance and inner net has a plain
name that starts with a letter. The flattened names of the flow contain ``/``
and escaped brackets, which neither a SAIF file nor a Yosys signal name can
carry back. The copy is written again whenever its source or the chosen stage
changes, and every check prints the flow file that its copy came from. The
top is always read with the partition's netlist inside it, so the four
``u_part`` instances are checked as the partition's netlist.

The two products
~~~~~~~~~~~~~~~~

Every check follows ``PRODUCT``. With the default ``PRODUCT=a3`` it reads the
12-angle product's levels, ``zbp_part`` and ``zbp_top``, and with
``PRODUCT=a4`` those of the 16-angle derivative, ``zbp_part_a4`` and
``zbp_top_a4``. Each level's flow results, abstract and sign-off folder
carry its name, so both products can share one ``BUILD``, and each check
writes to a work folder of the product's own.

================  =======================================  =======================================
Item              ``PRODUCT=a3``                           ``PRODUCT=a4``
================  =======================================  =======================================
Levels            ``zbp_part``, ``zbp_top``                ``zbp_part_a4``, ``zbp_top_a4``
Flow results      ``build/zbp_part/results/...``           ``build/zbp_part_a4/results/...``
Sign-off folders  ``build/signoff/zbp_part``,              ``build/signoff/zbp_part_a4``,
                  ``build/signoff/zbp_top``                ``build/signoff/zbp_top_a4``
SRAMs             4 x 3 in the partitions, 4 in the ring   4 x 4 in the partitions, 4 in the ring
Bench             ``tests/cases``                          ``tests/cases/a4``, ``ZBP_A4`` defined
IDCODE            0x2B9C0A6B                               0x1B9C1A6B
Clock shares      top 3.3 ns, partition 1.4 ns,            root 0.4 ns, top trunk 2.9 ns,
                  skew 0.30 ns each                        partition 1.6 ns
Work folders      ``build/checks/a3``, ``build/flat/a3``,  ``build/checks/a4``, ``build/flat/a4``,
                  ``build/bist/a3``, ``build/scan/LEVEL``  ``build/bist/a4``, ``build/scan/LEVEL``
================  =======================================  =======================================

The checks build nothing. Each reads the databases and folders that exist
and fails plainly on a missing one, so you can run them on a build that
another make made, with ``BUILD`` pointing there, while the flow goes on.
The checks of ``make checks`` take the latest stage of each level, the scan
chain check the final netlist or one that it writes from the placed
database, and flat timing, the clock trees and current density need both
sign-off folders. ``make bist-netlist`` needs both final netlists.

The IDCODE's version field (bits 31 to 28) tells the revisions of one
product apart and its part number (bits 27 to 12) the products. Releases
1.5 and 1.6 of the 12-angle product read 0x2B9C0A6B. ``make bist-netlist`` fails
unless every run reads the product's value through the TAP, the xprop
harness prints the value that it expects, and ``make bist-netlist-faults``
holds the good run to the other product's IDCODE, which it must fail.

Release 1.5's top is a metal-only revision of release 1.4's, made by an
ECO that stays with release 1.5's own commit. Its own checks ran there
(``runs/zbp_top_t21.rst``, Own checks). On main, the checks read whatever
top database stands in the top's results, so you check release 1.5 by
placing its ECO's final database, netlist and sign-off folder there.

Runs of both products
~~~~~~~~~~~~~~~~~~~~~

The 12-angle product's checks ran with ``PRODUCT=a3`` on release 1.5's
routed levels: partition run r18 and top run t21, whose ECO database,
netlist and sign-off folder (``zbp_top_eco``) stood in the top's places,
with main's RTL, bench and cases. The bench runs that ``make power`` and
``make bist-netlist`` make passed on those netlists, and the IDCODE read
0x2B9C0A6B, so the merged RTL showed no difference that these checks see.

==================  ==============================================================  ==========
Check               Figure, release 1.5                                             Result
==================  ==============================================================  ==========
xprop               0 of 3,381 samples unknown                                      PASS
clock_gating        99.4% (zbp_part 98.6%, zbp_top 98.6%)                           PASS
sram_enable         42 proof cases on 16 SRAMs, no excess enable in ``workload``    PASS
                    and ``partial``
power               full load 143.46 mW (estimate), idle 2.1%, partial 56.8%        PASS
current density     worst 0.278 of the limit (zbp_part VDD Metal1), 0.260 in the    PASS
                    top, at 1.5634 times sign-off's currents
spares              without a connection list: the ECO's mux in ``spare_050`` is    FAIL
                    in use
spares, listed      with release 1.5's connection list: 1 spare in use, 5 pins      PASS
                    moved
flat timing         worst setup +0.446 ns (func slow), worst hold +0.010 ns         PASS
                    (func fast)
clock tree          core_clk 4.360 to 4.725 ns at the slow corner, skew 0.365 ns    PASS
clock shares        root 0.510 ns, top 3.161 ns, partition 1.554 ns (mean 1.422),   FAIL
                    top skew 0.365 ns, partition skew 0.210 ns
scan chains         2 chains of 1,059 flops in the partition, 12 chains with        PASS
                    16,020 flops in the top
floorplan           every item of both levels, on the final databases               PASS
bist-netlist        good, ring and partition runs, 16 SRAMs                         PASS
==================  ==============================================================  ==========

The spare check is right to fail without the list, since release 1.5's
revision took one spare into use. The clock shares are missed as
``signoff/pending`` lists them (clock_shares). The root mux and gate take
0.510 ns and the trunk 2.651 ns at the slow corner.

On main's own layout of the 12-angle product, runs r21 and t25, every
check above passes without a connection list but the clock shares
(``runs/zbp_top_t25.rst``, Own checks).

The derivative's checks ran with ``PRODUCT=a4`` on its routed and
signed-off levels, runs r5 and t6: every check passes but the clock shares
(``runs/zbp_top_a4_t6.rst``, Own checks, gives each figure).

Unknown outputs after reset
---------------------------

``scripts/check_xprop.py`` compiles the top and partition netlists with the
kit's Verilog models of the standard cells and SRAMs in Icarus, and runs the
harness ``scripts/check_xprop.sv``. The harness holds every input at a known
value, asserts the three resets together and releases them in turn (trst_n,
view_rst_n, core_rst_n). It then sends a NULL and a CONFIG packet on the view
link, offers two img_in words, reads IDCODE through the TAP, and runs 300 more
core cycles.

From 100 ns after the resets are asserted, the control outputs are sampled at
every rising edge of their clock: img_in_tready, img_out_tvalid and
img_out_tlast on core_clk, view_tready on view_clk, and tdo and the twelve
scan_out bits on tck. The figure is the number of samples that are x or z,
and the limit is zero.

Icarus reads the kit's models as they are. It notes that it does not support
``ifnone`` on edge-sensitive specify paths, which a zero-delay run does not
use, so no cell needed a model of its own. The simulation has no delays, so a
clock tree from the flow's later stages can let a flip-flop behind clock
buffers see data of the same edge. Such a race changes values but cannot make
an unknown out of known ones.

The check was seen to fail on ``tests/faults/xprop_floating_tvalid.ys``,
which removes the driver of img_out_tvalid. On the top placed before its
chains were stitched, 498 of 3,381 samples were unknown, all of them
img_out_tvalid. ``make check-faults`` looks for the line
``img_out_tvalid is z``, because the stitched top now fails the check on its
own (see Results).

Clock gating
------------

``scripts/check_clock_gating.py`` reads each netlist in Yosys with the kit's
cells as black boxes and the roles of the cells from their Liberty files: a
flip-flop has an ``ff`` group and its clock pin from ``clocked_on``, a clock
gate is a ``clock_gating_integrated_cell`` (``sg13g2_slgcp_1`` and
``sg13g2_lgcp_1``), and a buffer or inverter has one input and one output
whose function is that input or its inverse. From the clock pin of every
flip-flop the check follows the net back through buffers and inverters. The
flip-flop is gated when it reaches the output of a clock gate before a port
or any other cell, such as a root mux. Latches, which are only scan lockups,
are not counted.

Spare flip-flops and spare clock gates, whose instance names begin with
``spare_``, are left out by name, and the check prints how many it left out
at each level. The spares' clock pins are tied low, so they are on no clock
tree. Any other flip-flop whose clock traces to a constant, a tie cell or
no driver at all stops the check.

The check counts the partition's and the top's own flip-flops, spares left
out, each at their level. In the whole design a partition's flip-flop is also
gated when the partition's core_clk pin traces to a gate in the top, which is
the branch gate in ``zbp_clk_ctrl``, so gates in series count. The limit is
90% for the partition, for the top's own flip-flops and for all of them.

The check was seen to fail on ``tests/faults/clock_gating_bypass.ys``, which
replaces the eight gates of the first angle slice by buffers
(``tests/faults/clock_gating_bypass.v``): the partition fell to 77.2% (1,635 of
2,118) and the check failed it, while the whole design stayed at 99.3%
because the branch gates cover the partitions.

SRAM enables
------------

``scripts/check_sram_enable.py`` works in two parts.

On the netlists it proves, for every SRAM instance, that A_MEN equals
A_REN | A_WEN and A_BIST_MEN equals A_BIST_REN | A_BIST_WEN. Yosys reads each
level with the cells' Liberty functions, flattens it, and deletes every
register, latch, clock gate and macro, so that their outputs become free
variables. Three SAT proofs on the input cones of the three pins settle each
pair: MEN is 0 when both enables are 0, and MEN is 1 when either is 1. A
proof that ends without a verdict fails the check. The three SRAMs of the
partition's netlist and the four of the top cover all 16 instances.

In the RTL it counts, for every SRAM, the clock edges with A_MEN or
A_BIST_MEN high, and the edges with an enable high and neither read nor write.
The counters are bound to both SRAM models by ``scripts/check_sram_enable.sv``
around the unchanged bench, and the runs are ``workload`` and ``partial``. The
script derives the accesses that the specification allows from the run's case
file: each committed view gives every ring bank of its view parity 64 writes
(one a two link words), each pass reads every ring bank once a reload cycle
(512 cycles an enabled angle), and each pass gives every slice of an enabled
partition 512 row writes, the pads included, and one read a launched pixel
pair. A check fails on an SRAM with more enabled cycles than these accesses,
or with any enabled cycle without an access. The derivation covers runs
without resets, BIST or cut packets, and the check stops on any other run.

The proofs were seen to fail on ``tests/faults/sram_enable_men_high.ys``,
which ties A_MEN of the first slice's SRAM high (the case with both enables
low failed). The counts were seen to fail with
``tests/faults/sram_enable_men_high.sed`` applied to the 512 x 64 wrapper,
which enables every slice SRAM in every cycle of its clock.

Power ratios
------------

``make power`` builds the bench on the netlists in Verilator, with the
cells modelled from their Liberty functions by Yosys and the clock gate by
``tb/models/sg13g2_slgcp_1.v``. A wrapper, ``scripts/power_bench.sv``, writes a
SAIF file over a window of each run, and the bench itself writes nothing.
Verilator traces no instance whose name starts with ``_`` unless it is given
``--trace-underscore``, and with that option Verilator 5.046 stops with an
internal error (V3Localize) in the bench's forked TAP task. The plain names of
``build/checks/PRODUCT/netlist`` therefore start with a letter, and the build does
without the option.

=======  ========  ============================================================
Run      Case      Window
=======  ========  ============================================================
full     workload  the first pass's image phase, from its first img_out word
                   to its 131,072nd, while the next pass's views arrive
idle     idle      idle_start_ns to idle_end_ns, which the bench prints, with
                   the design idle after its configuration
partial  partial   partial_start_ns to partial_end_ns: the image phase of the
                   pass with two partitions
=======  ========  ============================================================

The idle and partial windows come from a first run of the same bench on the
netlist, which must end with BENCH PASS. Verilator writes the SAIF file's
DURATION and T0 from time zero but counts toggles from the window's start, so
``scripts/power_run.py`` sets DURATION to the window and T0 to the window less
the other states before the file is read.

``scripts/power_report.tcl`` then reads each level's database in OpenROAD at
the typical corner with the SRAMs' typical Liberty, the only one that has
their power. A routed database is extracted, a placed one is estimated from
its placement, and a synthesized one uses the Liberty wire-load model. The
activity is read four times into the partition, once for each ``u_part``
scope, and once into the top, whose partitions have no power view there. The
check stops unless the file gives the activity of at least 95% of the pins.
SRAM power is the sum over the SRAM instances, and cell power is the rest.

Each level is read in two OpenROAD sessions. The first defines the clocks at
the level's ports, sorts the cells into clock tree, registers, logic and
SRAM by the clock network that STA traces, holds those kinds against
``report_power``'s groups, and lists the probe nets: each clock port's net,
the nets of the first two stages of its tree, every clock gate's output and
the partitions' clock pins at the top. The second session defines no clock,
and gives the figures. With a clock defined, OpenSTA gives every pin of that
clock's network the clock's own rate, whatever the simulation shows, so a
partition whose clock pin is held still by its branch gate at the top was
counted with its tree toggling at 85 MHz. Up to release 1.1 the figures
came from such a session, which put 1.43 mW into each gated partition and
5.2 mW into the idle run (runs/zbp_top_t10.rst gives the figures of run t9
by both methods). A clock deleted within a session is no cure, because its
network stays behind with the deleted clock's period, and the tck tree then
read about 10^18 W.

For every probe net and run, ``scripts/power_run.py`` sets the activity that
the second session applies beside the toggle count that the simulation wrote
into the SAIF file for the same net, and ``make check-power`` fails if any
of them differs by more than 1%. It also fails if in the idle run any probe
inside a partition, or any clock gate's output at the top other than the
TAP's (which sit on tck), toggles at all.

``make check-power`` then applies the requirements: idle cell power at most
15% of full-load cell power, and partial-load cell and SRAM power at most 60%
of full-load cell and SRAM power. Until the routed netlist exists, the figures
are estimates and the output says so.

The limits are the same for both products, and each product is measured
on its own bench cases, in which full load runs all four partitions. The
derivative's partitions have four slices, and the plan expects its full
load at about 185 mW (four thirds of each partition's 31.5 mW), partial
load at about 55 to 57% and idle within about 4%. Those are expectations,
not limits. The figures name their levels, and the current density check
stops on figures of the other product.

The ratio check was seen to fail on ``tests/faults/power_idle_clock.json``,
figures as if the root gate stayed open in idle, with idle cell power at 20%
of full load. The probe check was seen to fail on
``tests/faults/power_probe_clock.json``, figures inside both limits whose
power session gave a gated partition's clock port the clock's rate
(1.7 x 10^8 transitions a second, from a defined clock) where the simulation
counted no toggle. ``make check-faults`` runs both.

Results
-------

The figures below come from ``make checks`` on the routed databases of
partition run r11 and top run t10 (``runs/zbp_part_r11.rst``,
``runs/zbp_top_t10.rst``), run by ``make signoff`` from a clean checkout of
commit 8a4ce19, with the wires extracted from the routing. The project's
own checks took about 22 minutes beside the views.

=============  ==========================================================  ==========  ========
Check          Figure                                                      Limit       Result
=============  ==========================================================  ==========  ========
xprop          0 of 3,381 samples unknown                                  0           PASS
clock_gating   zbp_part 98.6% (2,089 of 2,118), zbp_top 98.6% (7,445 of    90%         PASS
               7,548), all 99.4% (15,917 of 16,020)
sram_enable    42 of 42 proof cases on 16 SRAMs; in ``workload`` and       no excess   PASS
               ``partial`` every SRAM enabled exactly as often as it
               reads or writes
power_idle     2.3% of full-load cell power, 1.676 of 73.617 mW            15%         PASS
               (estimate)
power_partial  56.8% of full-load cell and SRAM power, 81.83 of 143.95     60%         PASS
               mW (estimate)
probe nets     1,146 probe nets, none with an applied activity that the    none        PASS
               simulation does not show; no gated clock net toggles in
               idle
=============  ==========================================================  ==========  ========

The power figures are estimates: typical corner, and SRAM power from the
SRAMs' typical-only Liberty. Run t9 read 9.3% in idle and 59.9% in partial
load by the method of release 1.1, and 2.0% and 58.0% by the present one
(``runs/zbp_top_t10.rst``). In partial load the top's own cells take
18.49 mW of their 19.25 mW at full load, because the image streams and the
top's clock tree run as at full load. ``u_img_in`` now delays the image
words in a ring of ten entries and takes 5.15 mW at full load, against
about 7.0 mW in run t9. The four ring March engines draw 1 uW behind their
own gate, against 1.2 mW in run t4 with no BIST run, and the top's delay
chains have 822 buf_2 (637 in run t9). A partition whose branch gate is closed
takes 0.015 mW in idle and 0.059 mW in partial load.

Power by kind and level, in mW at the typical corner, as ``make power``
prints it (``build/checks/PRODUCT/power/breakdown.rst``), in run t10:

==========================  ============  ============  ============
Line                        Full          Idle          Partial
==========================  ============  ============  ============
zbp_top clock tree          8.451         1.391         8.051
zbp_top registers           7.559         0.223         7.248
zbp_top logic               3.239         0.016         3.189
zbp_top SRAMs               0.019         0.011         0.009
zbp_part x 4 clock tree     25.015        0.004         12.554
zbp_part x 4 registers      20.187        0.017         10.519
zbp_part x 4 logic          9.168         0.024         5.260
zbp_part x 4 SRAMs          70.311        0.016         34.999
u_part0, u_part1            30.98, 30.95  0.015, 0.015  31.46, 31.76
u_part2, u_part3            31.46, 31.30  0.015, 0.016  0.059, 0.059
All                         143.948       1.703         81.828
==========================  ============  ============  ============

The largest of the top's units are ``u_img_in`` (5.15 mW at full load),
``u_img_add`` (2.51 mW) and ``u_img_out`` (2.40 mW). The clock tree counts
every cell whose outputs lie on a clock network traced from the clock ports,
so the tree's buffers appear under no unit. In idle the top's clock tree
takes 1.39 mW, of which 0.88 mW are buffers outside the units.

The ring SRAMs take almost nothing in these windows, because the ring is read
only in the reload, which no window contains. The full-load window lasts
1,541 us, and its simulation on the routed netlists took 229 s in run t10.
``make check-faults`` takes about 6 minutes.

What is not checked
-------------------

* The xprop run has no delays and only the functional mode.
* The clock gating check counts flip-flops only. It lists the ungated ones
  by the source of their clock, but does not judge the share of always-on
  registers, which the plan keeps under 2%.
* The SRAM proofs treat every register output as free, and do not check
  that the enables come straight from registers. The counts are taken on the
  RTL, and rely on the netlist matching it, which sign-off proves.
* The power simulation has no delays, so glitches are not counted. The
  windows leave out the reload, about 4.5% of a pass.

Supply current density
----------------------

Sign-off's ``ir`` check writes the current of every segment of each supply
grid to ``ir/NET.current.csv`` (``signoff help layout``, section ir), but does
not judge current density. ``make check-current-density`` holds every wire
segment and via of both levels against the DCCURRENTDENSITY limits of the
kit's technology LEF, read when the check runs, at 1.25 times full-load
power, the load at which requirement 5 sets the static drop.

=======================================  ======================================================
Target or variable                       What it does
=======================================  ======================================================
``make check-current-density``           both levels, at the scale derived below
``make check-current-density-faults``    the check on four broken copies of the partition's
                                         analysis, each of which it must fail
``CURRENT_PART_IR``, ``CURRENT_TOP_IR``  the IR folders read, by default ``ir`` in each
                                         level's sign-off folder, such as
                                         ``build/signoff/zbp_part_a4/ir``
``CURRENT_PART_ODB``,                    the routed databases, by default ``layout/final.odb``
``CURRENT_TOP_ODB``                      beside each IR folder, which is the database that the
                                         analysis read
``CURRENT_POWER``                        the full-load figures, by default ``make power``'s
                                         ``build/checks/PRODUCT/power/power.json``, which must
                                         hold the same product's levels
``CURRENT_LEF``                          the technology LEF, by default
                                         ``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``
=======================================  ======================================================

The analysis file gives each segment's layer, its two end points and its
current, but no width or cut count, so the check takes them from the routed
database, which OpenROAD's Python reads for it (``openroad -python``). A wire
segment's width is the narrower extent of the net's metal through it (straps,
via metal, ports and the pins of cells and macros), the least of five points
along the segment, and its limit is the LEF's figure in mA/um times that
width. The analysis lumps neighbouring cuts of a via array into a few rows,
each joining a node below to a node above. The check gives each row to the
nearest via of the database between the same layers, and takes the via's
largest row to pass through an equal share of its cuts (cuts divided by rows,
at least one). The kit gives its cut layers' limits per via (SG13G2 Process
Specification, section 2.15, Maximum Current Densities, for 11 years at
105 C), and the check reads the LEF's cut figures that way.

The check fails on any segment over its limit, and on any layer that carries
current without a limit in the LEF (Cont has none, and the analysis draws no
contact). It stops without a verdict on a missing file, an unparsed line, a
row count other than the one in the analysis log, an analysis log whose total
power differs from ``power_mw`` by more than 1%, a segment end that lies on no
metal of the net in the database, and a via row with no via near it.

Load scale
~~~~~~~~~~

Sign-off analyses each level at the power of its own workload run
(``power_mw`` in the level's ``report.json``), which averages the whole run of
3,498 us, the reload included. The project's full-load figure is ``make
power``'s full run, the first pass's image phase, which is higher. In the top's
analysis each partition draws the 25.160 mW of the partition's own sign-off
run (``signoff help layout``, section power), and the top's own cells the rest.
The check scales every current of a level by 1.25 times the largest ratio of
full-load to analysed power among the loads that the level feeds, and never by
less than 1.25. A single factor on the top's total (143.633 over 118.662 mW,
1.2104) would scale the partitions' share too little. The figures of release
1.3 (partition run r12, top run t12):

=========  ==============================  ==========  ==========  ======
Level      Load                            Full load   Sign-off    Ratio
=========  ==============================  ==========  ==========  ======
zbp_part   the partition (largest,         31.455 mW   25.160 mW   1.2502
           ``u_part2``)
zbp_top    the top's own cells             18.952 mW   18.023 mW   1.0515
zbp_top    each partition                  31.455 mW   25.160 mW   1.2502
=========  ==============================  ==========  ==========  ======

Both levels are therefore checked at 1.25 x 1.2502 = 1.5628 times sign-off's
currents. The full-load figures are estimates at the typical corner with the
SRAMs' typical-only Liberty, the corner at which sign-off's power is taken
too.

Results
~~~~~~~

``make check-current-density`` passes on the sign-off folders of release 1.3
(runs r12 and t12), run with ``CURRENT_PART_IR``, ``CURRENT_TOP_IR`` and
``CURRENT_POWER`` pointed at that release's build folder, in about one
minute. The table gives the worse of VDD and VSS for each layer, in mA, per
cut for the via layers, with positions in um in the level's own coordinates.
Via2 and Via3 of the partition read as its Via1.

=========  =========  =======  =======  ======  ==============================================
Level      Layer      Worst    Limit    Ratio   Place
=========  =========  =======  =======  ======  ==============================================
zbp_part   Metal1     0.064    0.260    0.244   VSS pin of a standard cell, 0.26 um wide, at
                                                (738.76, 411.47)
zbp_part   Via1       0.016    0.4      0.039   VDD strap stack, 5 cuts, at (797.59, 408.24)
zbp_part   Metal4     0.056    5.62     0.010   VSS pin of ``g_slice[1]``'s SRAM, 2.81 um wide,
                                                at (379.83, 897.49)
zbp_part   Via4       0.016    0.4      0.039   VDD strap stack, as Via1
zbp_part   TopVia1    0.039    1.4      0.028   VDD strap stack, 2 cuts
zbp_part   TopMetal1  0.000    33.0     0.000   the straps, which are the partition's pins and
                                                take the supply along their length
zbp_top    Metal1     0.068    0.260    0.260   VSS pin of a standard cell, 0.26 um wide, at
                                                (3508.28, 839.16)
zbp_top    Via1       0.008    0.4      0.019   VDD strap stack, 24 cuts in 8 rows, at
                                                (4708.78, 737.10)
zbp_top    Metal2     0.010    0.580    0.017   VDD via metal, 0.29 um wide
zbp_top    Via2       0.006    0.4      0.015   VSS strap stack at (3323.20, 801.36)
zbp_top    Metal3     0.002    0.400    0.005   VDD via metal, 0.20 um wide
zbp_top    Via3       0.006    0.4      0.015   VSS strap stack, as Via2
zbp_top    Metal4     0.515    5.62     0.092   VDD pin of ``u_ring1``'s SRAM, 2.81 um wide, at
                                                (1575.86, 1323.26)
zbp_top    Via4       0.007    0.4      0.017   VSS strap stack, as Via2
zbp_top    Metal5     0.579    8.00     0.072   VDD strap across ``u_ring1``, 4 um wide, at
                                                (1269.60, 1287.18)
zbp_top    TopVia1    0.059    1.4      0.042   VDD via from that strap up, 44 cuts in 5 rows,
                                                at (1573.74, 1327.18)
zbp_top    TopMetal1  4.990    33.0     0.151   VDD pin of ``u_part0``, 2.2 um wide, at
                                                (1733.47, 1712.49)
zbp_top    TopVia2    0.562    10.0     0.056   VDD via of the north edge strap, 50 cuts in 12
                                                rows, at (4316.90, 2595.28)
zbp_top    TopMetal2  20.41    320.0    0.064   VSS north edge strap, 20 um wide, at
                                                (1270.00, 2570.28)
=========  =========  =======  =======  ======  ==============================================

No segment exceeds its limit. The highest ratio, 0.260, lies in the supply
pin of a standard cell. Outside the cells' pins the highest is 0.151, on a
supply pin of ``u_part0`` where the top's TopVia2 arrays feed the partition's
TopMetal1 straps.

``make check-current-density-faults`` runs the check on the partition alone
and passes only when every case fails with its message. It was seen to do so
on the release 1.3 folders:

========  ================================================  ============================================
Case      Input                                             Failure seen
========  ================================================  ============================================
hot       every Metal1 segment of VDD at twenty times its   845 segments over their limit, worst ratio
          current                                           4.764
torn      line 1001 of VSS.current.csv cut short after its  ``line 1001 is unparsed``
          first node
missing   VSS.voltage.csv left out                          ``VSS.voltage.csv does not exist``
no_limit  the LEF without TopVia1's limit                   ``TopVia1 carries supply current and has no
                                                            DC current density limit``
========  ================================================  ============================================

The broken inputs are made by ``tests/faults/current_density_hot_rails.awk``,
``tests/faults/current_density_torn_line.awk`` and
``tests/faults/current_density_no_limit.sed``.

What is not checked
~~~~~~~~~~~~~~~~~~~

* Only the LEF's average DC limits are applied. AC, peak and RMS limits and
  the temperature behind the kit's figures are not checked.
* One factor scales every current of a level, so the check assumes the
  analysis's distribution of load over the level. A hot spot that full load
  has and the sign-off workload lacks is not seen.
* The share of cuts among a via array's rows is an assumption. Crowding at
  the edge of an array is not modelled.
* Where metal branches off, at a pin stub or a T, the measured extent counts
  the branch, so the width there can exceed what the current uses.
* The kit gives narrow wires (Metal1 up to 0.36 um, Metal2 to Metal5 up to
  0.3 um) a fixed current, and the LEF only the figure per width. The check
  applies the figure per width, which is the stricter of the two.
* Only the segments of the analysis are checked. Contacts, metal inside
  cells and SRAMs, and the partition's grid at the top level, which the top
  reads as an abstract, are not.

Flat timing and clock trees
---------------------------

The ``signoff`` command times the partition alone and the top against the
partition's Liberty views, so it never sees a path through a partition's
ports as one path, nor the clock arrival at a partition's registers from the
top. Two checks read both levels as one flat design in OpenSTA (``sta``):
``make flat-timing`` times setup and hold in every mode,
``make check-clock-tree`` holds the clock insertion and skew across the
hierarchy to the specification's limits, and ``make check-clock-shares``
holds each level's part of them to its share in the plan.

===========================  ==============================================================
Target                       What it does
===========================  ==============================================================
``make flat-timing``         setup and hold of func, shift and bist at the slow and fast
                             corners
``make check-clock-tree``    insertion and skew of the clock trees at the slow, typical and
                             fast corners
``make check-clock-shares``  core_clk's insertion and skew split by level, against the
                             product's shares
``make check-flat-faults``   the checks on broken inputs, which they must fail
===========================  ==============================================================

What they read
~~~~~~~~~~~~~~

Both checks read the folders of a whole ``signoff run`` of each level, never
the flow's files, so that they time the netlist and the parasitics that
sign-off extracted. You choose other folders with ``FLAT_PART_OUT`` (default
``build/signoff/`` and the product's partition) and ``FLAT_TOP_OUT`` (default
``build/signoff/`` and the product's top).

=============  =========================================================================
Input          Source
=============  =========================================================================
Netlists       ``layout/final.v`` of the top, then of the partition, linked at the
               top. Exactly four instances of the partition, each with its cells,
               must be found.
Parasitics     ``parasitics/CORNER.spef`` of the top, and the partition's file read
               once for each of ``u_part0`` to ``u_part3`` with ``read_spef -path``
Libraries      the kit's standard cells and both SRAMs at one corner a session
               (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``; the SRAMs'
               fast view is ``fast_1p32V_m55C``), the cells from
               ``FLAT_CELL_LIB_DIR``
Constraints    ``constraints/TOP/MODE.sdc`` as committed, read with
               ``clock_tree_built`` set and every clock propagated. The derivative
               reads ``constraints/zbp_top`` until it has its own.
=============  =========================================================================

``scripts/flat_timing.py`` starts one ``sta`` session of
``scripts/flat_timing.tcl`` for each mode and corner, four at a time
(``FLAT_JOBS``), and judges the lines that each session prints. Each session
prints the files it read and the block copies it found. Its log and reports
are in ``build/flat/PRODUCT/timing/MODE_CORNER`` and
``build/flat/PRODUCT/clock_tree/MODE_CORNER``.

Both checks fail when a file is missing, when a session ends without its last
line, when a line cannot be parsed, and when reading a SPEF file or the
constraints gives any warning, such as a net or a cell that the flat netlist
does not have. They also fail when the SPEF files leave a driver with loads
unannotated or partly annotated (``report_parasitic_annotation``). A driver
without loads, such as a dummy load of the tree or an unread input, has no
wire and is only counted.

The kit's standard-cell Liberty (revision 0.1.4) is slightly slower than the
older copy in the flow's platform (revision 0.1.3), which the flow and
sign-off read. On the partition alone this makes the flat setup slack 49 ps
and the fast hold slack 29 ps smaller than sign-off's, while the clock
arrivals are the same. To compare the two, set ``FLAT_CELL_LIB_DIR`` to
``$FLOW_HOME/platforms/ihp-sg13g2/lib``.

Flat timing
~~~~~~~~~~~

Recovery, removal and clock gating checks are switched on, so they count in
the setup and hold figures. For each mode and corner the check prints the
worst setup and hold slack, the total negative slack and the worst path of
each, and writes the 20 worst paths of every path group with their clock
paths to ``setup.rpt`` and ``hold.rpt``. It fails on any negative slack and on
any count that ``check_setup`` reports (unclocked registers, ports without
delays, unconstrained endpoints, loops, registers with several clocks), which
are listed in ``check_setup.rpt``.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The sinks are the clock pins of every flip-flop and latch and both clock
pins (A_CLK and A_BIST_CLK) of every SRAM in all five blocks. Clock gates
pass the clock and are not sinks. The figures are defined as follows:

* The insertion of a sink is the arrival of its active clock edge at its
  clock pin, counted from that edge at the clock's port, with the extracted
  wires. The constraints derate early paths by 0.95 and late ones by 1.05,
  so the check takes the mean of the early and the late arrival, which is
  the underated delay.
* The insertion of a clock is the largest insertion of its sinks.
* The skew of a clock is the largest insertion of its sinks less the
  smallest, over every sink of the clock at one corner.

The skew is global rather than the difference between a launch and a capture
register, because the plan counts both figures flat from core_clk to every
register and SRAM clock pin (Zelkova-BP plan, Clock insertion and skew), and
the DRAM controller is balanced against the whole tree. Note that
``report_clock_skew`` gives a different figure, since it compares the clock
paths of timed paths with their derates.

The limits are 5.1 ns of insertion and 0.7 ns of skew, at every corner. They
are stated for core_clk, the clock that meets the DRAM controller, and are
applied to core_clk in the functional mode. The check also reports view_clk
and tck in the functional mode, and tck in the shift mode, where the root
muxes send it to every register, but holds them to no limit. For each clock
it prints the number of sinks, the minimum, maximum and mean insertion, the
skew, the range at each level (the top's own sinks and each ``u_part``), and
the five earliest and latest pins. Every sink's insertion is written to
``CLOCK.latency``. The check also fails when a sink is reached by no clock,
or when core_clk reaches no sink inside one of the partitions.

Clock shares
~~~~~~~~~~~~

The plan splits core_clk's flat budget between the levels (Zelkova-BP plan,
Clock insertion and skew), and each product has its own split.
``make check-clock-shares`` runs the clock tree sessions of the functional
mode at the three corners and measures, from the same latencies:

=========  ===================================================================
Figure     Measured as
=========  ===================================================================
root       from core_clk at the core root mux's functional input (A0 of
           ``u_clk_ctrl/u_core_mux``) to the output of the root gate
           (``u_clk_ctrl/u_core_gate``)
trunk      the latest partition entry less the root, so the port's wire to
           the mux and the tree from the gate
top        the latest partition entry, root and trunk together
part       the latest sink of a partition less its entry, the largest of the
           four
top_skew   the spread of the top's own sinks and each partition's entry plus
           its mean internal insertion
part_skew  the spread of a partition's own sinks, the largest of the four
=========  ===================================================================

A partition's entry is the earliest leaf pin inside it on the net of its
core_clk pin, its first tree cell. The insertion shares hold at the slow
corner and the skew shares at each corner. The check prints every figure,
the margin left under 5.1 ns, and fails on any figure over its share.

==========  ===========================================  ========================================
Share       ``PRODUCT=a3``                               ``PRODUCT=a4``
==========  ===========================================  ========================================
root        (in top)                                     0.4 ns
trunk       (in top)                                     2.9 ns
top         3.3 ns                                       (root and trunk, 3.3 ns)
part        1.4 ns                                       1.6 ns
top_skew    0.30 ns                                      reported
part_skew   0.30 ns                                      reported
margin      0.4 ns insertion, 0.10 ns skew (reported)    0.2 ns insertion (reported)
==========  ===========================================  ========================================

The derivative's skew split is not yet written in the plan, so its skews
are reported and judged only flat, against 0.7 ns, by
``make check-clock-tree``. You set other shares with ``FLAT_SHARES``, for
example ``FLAT_SHARES="root=0.4 trunk=2.9 part=1.6 top_skew=0.3
part_skew=0.3"``.

Smoke test on the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until the top has been through ``signoff run``, you can run flat timing and
the clock tree on the partition alone with ``FLAT_TOP`` set to the
partition's name, which reads ``FLAT_PART_OUT`` as the only level, with
that partition's constraints:

.. code-block:: shell

   make check-clock-tree FLAT_TOP=zbp_part
   make check-clock-tree PRODUCT=a4 FLAT_TOP=zbp_part_a4

Broken inputs
~~~~~~~~~~~~~

``make check-flat-faults`` runs each case at the slow corner in the
functional mode, and passes only when every case fails with its message.
With ``FLAT_TOP`` set to the partition the late leaf is that of the first
core_clk register, since there is no ``u_part1``, and the shares' case is
left out.

============  ===================================================  ==============================================
Case          Input                                                Expected failure
============  ===================================================  ==============================================
spef_missing  the partition's netlist without its parasitics       ``missing input ... .spef``
spef_cut      the partition's slow SPEF with every tenth net       ``unannotated drivers in the SPEF files``
              dropped by ``tests/faults/flat_spef_cut.awk``,
              timed by ``flat-timing``
late_leaf     ``tests/faults/flat_clock_late_leaf.sdc``, which     ``core_clk skew ... over 0.7 ns``
              derates the leaf clock driver of one register in
              ``u_part1`` by ten
late_leaf     the same leaf, against the shares                    ``inside a partition ... over its share``
_share
============  ===================================================  ==============================================

Results
~~~~~~~

The partition alone was run as the smoke test at commit ad5bcac with
``FLAT_TOP=zbp_part``, on ``build/signoff/zbp_part`` from the whole
``signoff run signoff/zbp_part.toml`` of the partition's routed database
(``6_final.odb``, SHA-256 beginning a38eb3e7). Each target took about 15 s.

===========  ==============  ==============  ============  ============
Mode         Setup, slow     Setup, fast     Hold, slow    Hold, fast
===========  ==============  ==============  ============  ============
func         +1.226 ns       +2.431 ns       +0.156 ns     +0.040 ns
shift        +11.493 ns      +13.362 ns      +0.248 ns     +0.051 ns
bist         +1.226 ns       +2.431 ns       +0.156 ns     +0.040 ns
===========  ==============  ==============  ============  ============

No mode had negative slack, ``check_setup`` reported nothing, and every
loaded net was annotated (134 drivers without loads, the tree's dummy loads
and five unread configuration bits). With ``FLAT_CELL_LIB_DIR`` at the
platform's copy, all twelve figures equalled those of
``signoff run signoff/zbp_part.toml --only slack,clocks`` on the same
database.

=======  =====  =================  ============  ============
Corner   Sinks  Insertion          Mean          Skew
=======  =====  =================  ============  ============
slow     2,124  1.244 to 1.720 ns  1.386 ns      0.476 ns
typ      2,124  0.800 to 1.098 ns  0.888 ns      0.298 ns
fast     2,124  0.541 to 0.743 ns  0.602 ns      0.202 ns
=======  =====  =================  ============  ============

The 2,124 sinks are 2,118 flip-flops and the six clock pins of the three
SRAMs. The slow figures equal sign-off's own clock_latency_ns (1.386 ns) and
clock_skew_ns (0.476 ns) for the partition. Note that the partition's tree
alone reaches 1.72 ns, over the 1.4 ns that the plan gives to the inside of a
partition, and that its 0.48 ns of skew leaves 0.22 ns of the 0.7 ns for the
top's own tree and its balance against the partition pins.

The whole hierarchy was run at commit fe8c976 with the default folders,
that is the partition's whole sign-off folder and the top's, whose
``signoff run signoff/zbp_top.toml`` was still going on but had written its
netlist and parasitics. The top's routed database was ``6_final.odb`` from
the flow at commit 8f694ef. An extraction of the same database by
``--only parasitics`` into a folder of its own gave the same figures. Both
targets found four partitions, 15,791 sinks and every name of the
constraints, and every loaded net was annotated. Each took about 2 minutes.
Both failed.

========  ==================  ============  ============  ========================
Corner    core_clk insertion  Mean          Skew          Result
========  ==================  ============  ============  ========================
slow      4.078 to 5.608 ns   4.446 ns      1.529 ns      FAIL, insertion and skew
typ       2.592 to 3.761 ns   2.837 ns      1.169 ns      FAIL, skew
fast      1.751 to 2.682 ns   1.921 ns      0.931 ns      FAIL, skew
========  ==================  ============  ============  ========================

At the slow corner the four partitions' sinks lie between 4.083 and
4.778 ns, and 98% of all sinks between 4.09 and 4.81 ns. The 53 sinks over
5.1 ns are in the top: the clock pins of the ring SRAMs ``u_ring2`` and
``u_ring3`` (5.39 and 5.40 ns), 39 registers of their BIST engines
``u_ring_march2`` and ``u_ring_march3`` (up to 5.608 ns), and a few in
``u_cfg``, ``u_rebin`` and ``u_ring_ctrl``. The earliest sink is in
``u_img_in`` (4.078 ns). view_clk reaches 1.75 to 3.47 ns and tck in the
functional mode 0.51 to 1.14 ns.

=========  ==============  ==============  ============  ============
Mode       Setup, slow     Setup, fast     Hold, slow    Hold, fast
=========  ==============  ==============  ============  ============
func       -0.845 ns       +4.243 ns       -0.378 ns     -0.150 ns
shift      -0.411 ns       +2.409 ns       -3.213 ns     -1.432 ns
bist       -0.845 ns       +4.243 ns       -0.378 ns     -0.150 ns
=========  ==============  ==============  ============  ============

The worst functional paths run between the late ring SRAMs and their BIST
engines (``u_ring3`` to ``u_ring_march3``, and ``u_ring_march2`` to
``u_ring2``). In the shift mode the worst hold path is
``u_tap/bist_req`` to ``u_mbist/u_req_sync/meta``, and ``check_setup``
reports core_clk and view_clk as inputs without a clock or an input delay.
In that mode they reach only the deselected inputs of the root muxes and an
antenna diode, and sign-off's own constrained check passes the top there
(``--only constrained`` on the same database), so the flat check is the
stricter of the two on these ports and fails the shift mode until the
constraints give them a delay.

With ``FLAT_CELL_LIB_DIR`` at the platform's copy, the functional figures
equalled those of ``signoff run signoff/zbp_top.toml --only slack`` on the
same database (setup -0.782 ns and hold -0.323 ns at the slow corner, hold
-0.115 ns at the fast one, with the same endpoints), so the functional misses
are the top's own and no path through a partition's ports is worse. In the
shift mode the setup slack at ``u_tap/tdo`` from scan_en was -0.335 ns flat
and -0.428 ns in sign-off, because the mean clock arrival that the port
delays count from is taken over other registers (see below).

``make check-flat-faults`` failed each case as expected, on the partition
alone and on the whole hierarchy. On the partition alone the cut SPEF left
2,029 drivers unannotated and the late leaf raised the skew from 0.476 to
1.425 ns. On the whole hierarchy the late leaf raised it from 1.529 to
1.621 ns, which shows the fault but is no test of the limit while the
hierarchy fails it anyway.

The figures above are from an early run. On partition run r12 and top run
t12 (release 1.3), with the folders of their own sign-off runs, ``make
check-clock-tree`` and ``make flat-timing`` pass. Both found four partitions
and every name of the constraints.

========  ==================  ============  ============  ========
Corner    core_clk insertion  Mean          Skew          Result
========  ==================  ============  ============  ========
slow      4.221 to 4.638 ns   4.425 ns      0.417 ns      PASS
typ       2.695 to 2.975 ns   2.813 ns      0.280 ns      PASS
fast      1.829 to 2.030 ns   1.899 ns      0.201 ns      PASS
========  ==================  ============  ============  ========

At the slow corner the earliest sink is the image delay ring of
``u_img_in`` (4.221 ns) and the latest lies inside ``u_part1`` (4.638 ns);
the partitions' sinks lie between 4.381 and 4.638 ns. In run t10 the skew
was 0.583 ns, set by the BIST clock pin of ``u_ring3`` at 4.835 ns; in
this run every SRAM clock pin arrives inside the range above.

=========  ==============  ==============  ============  ============
Mode       Setup, slow     Setup, fast     Hold, slow    Hold, fast
=========  ==============  ==============  ============  ============
func       +0.466 ns       +4.136 ns       +0.175 ns     +0.016 ns
shift      +3.299 ns       +4.056 ns       +0.175 ns     +0.016 ns
bist       +0.466 ns       +4.136 ns       +0.175 ns     +0.016 ns
=========  ==============  ==============  ============  ============

The worst functional setup path, +0.466 ns, lies inside the rebinner
(``u_rebin/bank00[0]`` to ``u_rebin/delta1_5[14]``), which sign-off reads
at +0.726 ns. The worst hold, +0.016 ns at the fast corner in every mode,
runs from ``u_ring_ctrl/low_word[9]`` to ``ring_din[9]``, a path of the
top that sign-off reads at +0.054 ns or more.

Run t10 (release 1.2) failed the shift mode at the fast corner: four SCE
pins of ``u_cfg``'s geometry table registers missed hold from scan_en by
up to 0.057 ns, where sign-off read +0.050 ns. Of the 0.107 ns between the
two, 0.064 ns came from the input delay's reference, the mean clock
arrival, which is 1.886 ns in the flat run and 1.950 ns in sign-off (see
below), and 0.040 ns from the capture clock, which arrives later with the
kit's Liberty. From run t11 the top's ECO repairs scan_en with 0.15 ns of
hold margin on top of its own. Run t11 then missed by 0.008 ns on one path,
a view FIFO entry into the FIFO's output register
``u_view_fifo/fifo_data[12]`` in scan capture, which sign-off read at
+0.065 ns: the launch clock runs through the view gate and the capture
clock through the core gate, about 2 ns of tree each with only the tck
port's first two buffers in common, and the kit's Liberty moves them 0.02
and 0.04 ns apart. The functional constraints that the ECO's repair reads
leave that crossing untimed for hold, so from run t12 the ECO puts one delay
cell ahead of each of the FIFO's 33 output register inputs
(``runs/zbp_top_t11.rst``). In run t9 the flat figures were setup
+0.970 ns and hold +0.004 ns in func, and hold +0.025 ns in shift, and every
mode passed. Run t6 missed setup by 0.054 ns on the ring SRAMs' reads into
the rebinner's capture registers and shift hold by up to 0.237 ns into the
TAP's synchronizers and on the scan inputs. The capture placement and the
top's ECO of runs t7 and t8 removed those misses
(``runs/zbp_top_t7.rst``, ``runs/zbp_top_t8.rst``).

What is not checked
~~~~~~~~~~~~~~~~~~~

* In the run at commit fe8c976, the top's sign-off run that wrote the
  folders read here had not ended when the checks ran, so its verdict is
  not known there.
* The constraints' port budgets count from the mean clock arrival over every
  register that the timer sees. In the flat run that includes the
  partitions' registers and the SRAMs, while sign-off of the top counts only
  the top's own registers, so the image and view ports may be timed against
  a different reference register than in sign-off.
* The SPEF files are read without coupling capacitance, so crosstalk is not
  timed.
* The clock trees are measured in the functional and shift modes. The bist
  mode uses the functional clocks and is not measured apart.
* Skew is the global spread of insertion at one corner. The skew between
  the launch and capture registers of a path is part of the flat timing.

Bench runs
----------

The self-checking bench ``tb/zbp_tb.sv`` drives ``zbp_top`` from the case
files in ``tests/cases``, which ``make model`` writes from the reference
model (``model/make_cases.py``). A case holds the link script, the passes it
requests and every img_out word that they must give. ``make test`` runs the
twelve runs below, and the ``signoff`` bench, coverage and mutants checks run
the same list at both levels. Sign-off's bench check on the RTL of commit
c76aaff, on a machine that was also running layout flows, stayed within its
40 s for the twelve runs of the 12-angle product and took 45 s for those of
the derivative, which it notes as slowing its gatesim and mutants checks.

==========  ======================================================================
Run         What it drives
==========  ======================================================================
workload    64 views and two passes of twelve angles over 512 rows, with the next
            views sent in the image phase; gives reload_cycles and row_cycles
partial     passes with four, two, three and no partitions enabled
idle        idle times with the root gate closed, each ended by a view word, an
            img_in word or both
bist        BIST from idle with a fault in the ring SRAMs, two runs with faults
            in the partitions' SRAMs, BIST in the middle of a pass, and a pass
            after it that must be right
reset_core  core resets in a BIST run, in a view packet and the image phase,
            between packets and in a reload, sixteen near a pass start, each
            followed by the root gate check, and resets after BIST starts that
            the TAP has not seen answered
reset_view  view resets where the parser takes the last word of a VIEW packet, a
            PASS word and a CONFIG data word, then in a view packet and between
            packets
reset_tap   resets of all three domains in scan mode, then TAP resets in a BIST
            run and inside a scan
config      shadow-set writes behind a pending pass, dropped table writes and
            CONTROL clears
packets     bad VIEW, CONFIG, PASS and NULL packets, each read alone between two
            clears of the flags, unknown types and addresses, and an img_in
            framing error
stalls      random gaps on the link and img_in, and back-pressure on img_out
edges       detector coordinates at both ends of the row, with ``|DUX|`` near 2
            and over 2
ring        a full ring, a view header held until a release, reads across the
            wrap and the release of every slot
==========  ======================================================================

After the core reset that cuts a BIST run, ``reset_core`` runs its passes
before the next BIST run. An engine that went on after the reset would then
take its SRAM from the row writer and change the image.

Scan mode
~~~~~~~~~

``reset_tap`` starts in scan mode. The bench stops core_clk and view_clk,
sets scan_mode, asserts all three resets and releases them together. The
reset synchronizers pass the pins in scan mode, so no domain spends an edge in
a synchronizer, and the bench expects the following on tck:

* While the resets are asserted, img_in_tready, img_out_tvalid and
  view_tready are 0.
* The TAP leaves Test-Logic-Reset at the first rising edge of tck after
  trst_n, and IDCODE reads at once, without the two release edges of
  functional mode.
* img_in takes its first word and the link a NULL packet by the second rising
  edge of tck, and img_in then takes four words in all.

With core_clk and view_clk stopped, these transfers also show that the root
muxes clock the core and view domains from tck. The bench then leaves scan
mode with all three resets asserted, and releases them as at power-on.

BIST faults
~~~~~~~~~~~

The bench does not reach inside the design, so it makes faults through scan
mode, in which the SRAM wrappers hold every read and write off (Zelkova-BP
plan, Wrappers). In two BIST runs of ``bist``, the bench raises scan_mode for
24 tck cycles 220 core cycles after the start, which falls near word 200 in
the first March element (up w0). The zeros of those cycles are not written.
Before each run, one pass fills the rows from views of zeros (slots 0 and 1)
and of -1 (slots 2 and 3) through an identity geometry table (vb and vs 0,
cb = 1,024 k and cs = 4,096), so that every row is a copy of its view. Only
the slices whose row holds -1 then read a wrong word in the next element. The
ring holds those views in its words 0 to 127 and zeros above them, because
the run before cleared it, so the ring passes.

======  ===============================  ===============
Run     Slices with rows of -1           MBIST register
======  ===============================  ===============
first   the last slice of every          0xF6
        partition (2, or 3 in the
        derivative)
second  slice 1 of every partition       0xF6
======  ===============================  ===============

The slices of a partition are numbered from 0. Each partition has one faulty
slice in a run, so its fail bit shows that the engine of that slice writes,
reads and compares. The bench's runs leave slice 0, and the derivative's
slice 2, without a fault of their own, so ``make bist-netlist-faults`` adds
one broken netlist for every slice, in which that slice's SRAM takes no
BIST write in all four partitions. Each must read 0xF6 where the good
netlist reads 0x02, which covers all 12 partition SRAMs of the 12-angle
product and all 16 of the derivative.

The first BIST run of ``bist``, from idle, faults the ring SRAMs. The bench
raises scan_mode for 24 tck cycles 8,000 core cycles after the start, after
the partitions' engines have ended and in the ring's third March element
(up r1,w0). The ring words of those cycles keep their ones, so the ring
engines alone read a wrong word in the next element, and the run expects
the MBIST register at 0x0E (fail and ring fail) and the STATUS fail bit until
the next start. With ``+no_faults`` the run opens none of its windows and
expects every BIST run to pass, which ``make bist-netlist`` uses for its run
on good SRAMs. ``make model`` stops unless
every row is all zeros or all -1 over words 100 to 399, and derives the
expected register from the rows. The window depends on the time from the
TAP's update to the first March element, and a change of that time must keep
it inside those words.

Root gate after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With nothing offered, the core root gate closes 16 core_clk cycles after a
core reset has passed its two-flop synchronizer. img_in_tready is qualified
by the gate's clock-on register, which drops one cycle ahead of the gate, so
the port shows the close. At the end of ``reset_core``, sixteen passes with
no partition enabled and one row are each cut by a core reset of 40 cycles
that begins 1 to 16 core cycles after the PASS packet is taken. After each
reset the bench counts the rising edges of core_clk from the rising edge of
core_rst_n, with the link and img_in idle, and fails the run unless
img_in_tready has risen and is low again by the 18th edge. A pass with no
partition needs no views. A reset of 40 cycles outlasts the 16 idle view_clk
cycles that keep the view gate open after the PASS packet, whose wake would
otherwise hold the root gate open too.

The delays step one cycle at a time, so that some reset falls between the
pass start and the copy of its shadow set to the partitions, which waits for
the partitions' branch gates to open. On the RTL of commit 4b3fcdf every
reset gives edge 18. With ``u_cfg.copy_busy`` left out of the reset in a copy
of the RTL, the resets 7 and 8 cycles after the PASS packet fell between the
start and the copy, the copy went out after the reset, its wake kept the
root gate open to edge 27, and the run failed. Which delays fall there
depends on the view FIFO's crossing, so the sixteen delays leave room on both
sides.

BIST starts and core resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

IEEE 1149.1 lets tck stop in Run-Test/Idle, so a TAP can start a BIST run and
then see no answer from the core for as long as tck stays stopped. At the end
of ``reset_core`` the bench starts BIST, stops tck after the edge that leaves
Update-DR, and resets the core a number of core cycles after that edge:

==============================  ==========================  ===========================
Moment                          Reset (cycles after edge)   After the reset
==============================  ==========================  ===========================
in the run                      1,500                       a pass, MBIST and STATUS
before the core takes the       12                          a pass, MBIST and STATUS
request
over the first cycles           0, 2, 5 and 24              MBIST
the same with tck running       4, 7, 10 and 13             MBIST
after the run has ended         23,000                      a pass, MBIST, STATUS, then
                                                            a whole BIST run
==============================  ==========================  ===========================

The resets last 1 to 10 cycles. MBIST must read 0x00 once tck runs again,
because a request made before a core reset starts no run after it. Each pass
follows a NULL packet and takes ten views, the geometry table, every angle
and ROWS 1, with img_in words ready and img_out_tready at 1. It must end
within its own time of the reset's release plus 2,000 cycles, its own time
being its link words at one a view_clk cycle, its reload and its image
phase. A BIST run halts the parser and sequencer for about 20,500 cycles, so
a pass that one holds misses the bound by far. On the RTL of commit c76aaff
the passes end 10,255 to 10,256 cycles after the release against a bound of
12,278 in the 12-angle product, and 12,347 to 12,348 against 14,370 in the
derivative.

Before the reset after the run, 40 NULL packets go out on the link. They
stall for more than 12,000 view_clk cycles while the run halts the parser,
and they must all be taken before the reset, which shows that the run started
and ended with tck stopped. The BIST run after that reset must show busy and
then read 0x02. With the core's answer to a request that is already high
after a reset taken out of ``zbp_mbist`` in a copy of the RTL, or with a run
allowed to start in the first cycle after the reset, the run failed at its
first pass, which ended about 30,760 cycles after the release, and MBIST read
0x02. The run without these resets passed on both copies.

View resets at a word's take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_view`` begins with three sweeps of eight view resets each: at the
last word of a VIEW packet, at a PASS word and at the data word of a CONFIG
packet. For point n (0 to 7) the bench counts n rising edges of core_clk from
the view_clk edge that transfers the word, and pulls view_rst_n low 0.8 of a
core period after the last of them, for two view_clk cycles. The points are
one core cycle apart, so one of them falls in the cycle in which the parser
takes the word. Before each point the link is idle for 32 core cycles, so
that the reset meets no other word. After a NULL packet, STATUS shows
whether the word was taken whole or everything is as it was:

========================  ======================================  =============================
Word                      Taken                                   As it was
========================  ======================================  =============================
VIEW, into an empty ring  ring_empty 0                            ring_empty 1
PASS with R = 1, with     ring_empty 1, and the pass on img_out   ring_empty 0, and no pass
one slot held
ENABLE, 0x0 and 0x9 in    the next pass's active_enable is the    active_enable is the old value
turn                      new value
========================  ======================================  =============================

pass_pending and pass_running must be 0 and the sticky bits must be as the
model has them. The bench sends a packet that was not taken again, so that the
design and the model agree from then on. Any other STATUS fails the run, and
so does a sweep in which the word was always or never taken, or in which a
reset kept a word out more than one edge after another reset let it in. The
views are zeros, so every pass of the sweeps returns img_in unchanged. The
run's first pass then reads views in the slots after the sweeps' nine
commits, which shows that the ring's count and write slot kept in step.

On the RTL of commit c76aaff every sweep keeps the word out up to 2 edges and
takes it from 3, in both products. With the read side's flush in
``zbp_view_fifo`` ending without taking the write pointer as its read
pointer, or with fifo_flushed left at 0 so that the parser does not discard,
in a copy of the RTL, the run failed, while the run without the sweeps
passed. Three changes passed both: the receiver taking words while the flush
holds the FIFO, because the first word after each view reset came in the
hold's last cycle at the earliest, when the read side had already discarded
(seen with a probe in that copy), and the read
side loading its output register or keeping its word during the flush,
because the parser discards those words.

The bench has no delays, so every register takes a word at the same instant,
and no run can show a reset that reaches some registers before a clock edge
and others after it. Sign-off's crossing check judges those paths.

Mutants
~~~~~~~

``signoff run signoff/NAME.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic at each level, and needs 85% and 70% of
them caught. A mutant that a proof shows to change no output is replaced by
another draw, and one whose proof ends without a verdict within its time
counts as a survivor.

The first two rows of each level come from the RTL of commit 274b933, with
the bench of that commit and with the bench of commit a403eba, which added
the scan-mode and fault tests above. The other two come from the RTL of
commit 4b3fcdf, with the bench and cases of that commit and with the root
gate check of ``reset_core`` added. Each pair of runs drew the same mutants.

===========  =======  ================  ==================  =================  =====================
Level        RTL      Bench             Caught, all         Caught, control    Survivors
===========  =======  ================  ==================  =================  =====================
zbp_part     274b933  274b933           27 of 30 (90.0%)    16 of 20 (80%)     7
zbp_part     274b933  a403eba           29 of 30 (96.7%)    19 of 20 (95%)     2
zbp_part     4b3fcdf  4b3fcdf           29 of 30 (96.7%)    19 of 20 (95%)     6, 106
zbp_part     4b3fcdf  root gate check   29 of 30 (96.7%)    19 of 20 (95%)     6, 106
zbp_top      274b933  274b933           26 of 30 (86.7%)    17 of 20 (85%)     7
zbp_top      274b933  a403eba           28 of 30 (93.3%)    17 of 20 (85%)     5
zbp_top      4b3fcdf  4b3fcdf           27 of 30 (90.0%)    17 of 20 (85%)     0, 18, 26, 93, 99, 106
zbp_top      4b3fcdf  root gate check   27 of 30 (90.0%)    18 of 20 (90%)     0, 18, 26, 93, 106
zbp_top      1.5      1.5               27 of 30 (90.0%)    18 of 20 (90%)     0, 18, 32, 93, 106
zbp_part     7c67039  7c67039           29 of 30 (96.7%)    19 of 20 (95%)     6, 106
zbp_top      7c67039  7c67039           27 of 30 (90.0%)    18 of 20 (90%)     0, 18, 26, 93, 106
zbp_part_a4  7c67039  7c67039           29 of 30 (96.7%)    18 of 20 (90%)     6, 100, 110
zbp_top_a4   7c67039  7c67039           27 of 30 (90.0%)    18 of 20 (90%)     0, 17, 26, 93, 106
zbp_part     928da9f  6154990           29 of 30 (96.7%)    19 of 20 (95%)     6, 106
zbp_top      928da9f  6154990           26 of 30 (86.7%)    18 of 20 (90%)     0, 18, 21, 26, 95, 108
zbp_part_a4  928da9f  6154990           29 of 30 (96.7%)    18 of 20 (90%)     6, 100, 110
zbp_top_a4   2ca4335  6154990           26 of 30 (86.7%)    18 of 20 (90%)     0, 17, 21, 26, 95, 108
===========  =======  ================  ==================  =================  =====================

The last four rows are the mutants checks of the sign-offs of runs r21,
t25, r5 and t6, on the RTL of those commits (unchanged since commit 65dc14d)
and the bench with the cases of commit 6154990. Their draw differs from the
rows of 7c67039, whose RTL came before the reset mends. Top survivors 21
(``zbp_view_rx.sv`` line 41, ``!hold`` stuck at 1 in the logic of
``room_open``), 26 (``u_mbist.ring_start`` stuck at 1 in the ring March
gate's enable), 95 (``next_state == RUN`` stuck at 1 in a partition March
engine's ``bist_wen``) and 108 (``u_ring_march1.element`` never reset) are
not yet analysed: no proof and no new bench test stands for them.

The last row is sign-off's mutants check of ``zbp_top_eco`` in release
1.5's ``make signoff`` (run t21, commit 3bc0067), on the revised RTL and
bench of the patched tree. Its draw differs from the others, since the
revised ``zbp_cfg`` changes the RTL that mutants are drawn from. Its
survivors 0, 18, 93 and 106 are the same changes as the top's survivors
above, its mutant 26 was proved to change no output, and its mutant 32 is a
change of its own draw (below).

The last four rows are sign-off's mutants check in ``make ci`` on a clean
clone of commit 7c67039, whose RTL holds release 1.5's revision and both
products and whose bench takes the product from its define. A run of the
same checks on the same RTL and bench in a working folder gave the same
figures and survivors. The two products draw from the same
text, so their draws differ only where ``ANGLES`` adds or removes logic, and
the derivative's numbers 17 and 110 are the same changes as the 12-angle
product's 18 and 106. Partition mutant 100 is the derivative's own (below).

Partition mutant 105 is set aside in both runs by sign-off's rule for
changes that reach only a RAM's idle pins, unused reads, the order of words
or scan mode. The proof of top mutant 26 is close to its
time limit. In a first run with the bench of 4b3fcdf it ended with a verdict,
and mutant 32, drawn in its place, was caught, which gave 28 of 30 (93.3%).
In a second run with that bench and in two runs with the root gate check it
ended without one. The table gives the second run, whose draw is that of the
runs with the check.

These mutants survived earlier runs and are caught now:

=========  ======  ==================================================================  ==========
Level      Number  Change                                                              Caught in
=========  ======  ==================================================================  ==========
zbp_part   2       bist_write of the slice 1 SRAM wrapper not held off in scan mode    bist
zbp_part   28      data_bit of the slice 2 March engine inverted                       bist
zbp_part   102     state of the slice 0 March engine not reset                         reset_core
zbp_part   103     the slice 2 March engine never reads                                bist
zbp_part   109     the slice 2 March engine ends after the first element               bist
zbp_top    21      pin of the core reset synchronizer inverted in scan mode            reset_tap
zbp_top    25      tck input of the view root mux stuck at 0                           reset_tap
zbp_top    99      ``u_cfg.copy_busy`` not reset                                       reset_core
=========  ======  ==================================================================  ==========

``packets`` reads the status after each bad packet and clears the flags
before the next, so that each bad packet must raise bad_packet by itself. A
change made by hand in a copy of the RTL, which drops the flag of a CONFIG
packet longer than two words (``zbp_pkt_parse``, ``bad = !fifo_last;`` in
state CONFIG_DATA removed), fails ``packets`` on both products (status
expected 0001 under mask 000f, read with bit 0 low); the same change passed
the cases of commit bc0347d, which read the flags once after four bad
packets.

What the bench can see
^^^^^^^^^^^^^^^^^^^^^^

The bench watches the ports of ``zbp_top`` only. Sign-off's design check
fails a bench that reaches inside dut (its item bench/inside), so no run
names a signal inside the design, and every run builds unchanged on the RTL,
on the flattened copies that the mutants check simulates and on the netlists
of gate simulation. The check allows twelve runs, which the bench already
has, so new checks go into existing runs. A fault that changes only what the
ports cannot show, such as a clock that runs below the root gate or an SRAM
pin that the SRAM ignores, is seen by no run.

A trial bench bound monitors to the kit's clock gate cell
(``sg13g2_slgcp_1``), the two SRAM macros and ``zbp_part``, whose names and
ports are the same in all those builds. It required the active-set, March
and branch gates to clock only on rising edges of the bench's clocks, kept
every gate but the TAP's closed in the idle window, bounded a left-out partition's clock in the
partial window, forbade a partition's active-set copy between a core reset
and the next PASS packet, held the SRAM enables to their accesses and to the
datasheet's one-cycle rule around A_BIST_EN, and required the partition's
outputs to be 0 as its reset ends. With the changes of partition mutants 6
and 106 and top mutants 18, 93 and 99 made by hand in copies of the RTL, and
a core reset added after the partition faults of ``bist``, its runs failed
on each. Sign-off's design check failed the trial bench itself ("4 places
where the bench reaches inside the design"), so the monitors are not part of
the project.

No port shows the survivors below, so no test at the top can catch them.

=========  ======  ======================================================================
Level      Number  Change, and why no port shows it
=========  ======  ======================================================================
zbp_part   6       The clock of the partition's active-set gate is inverted, so the copy
                   of the shadow set lands half a cycle early. The copy reaches a
                   partition at least four cycles after the last u of the old pass and
                   before the first pair of the new one, so no pixel changes. The trial
                   monitors saw the gate's output rise on a falling edge of core_clk.
zbp_part   106     ``u_io.bist_fail`` is not reset. The top reads a partition's fail bit
                   only after the 16-cycle guard of a new BIST run, when the port
                   already carries the engines' cleared result. A bench of ``zbp_part``
                   alone would see the port at the end of the reset, as the trial
                   monitors did. Sign-off counts such a bench only as an extra bench,
                   which it leaves out at a release, and none exists.
zbp_part   100     In ``zbp_part_a4`` only: the slice 3 SRAM wrapper does not hold the
                   functional read off while scan_mode is 1. The hold only keeps SRAM
                   current out of the scan shift. No run has a window in which
                   scan_mode is 1 and a functional read enable is 1: the scan resets of
                   ``reset_tap``, and the fault windows of ``bist``, where the sequencer
                   is halted and the pipelines are empty, were checked for one. A scan
                   window in an image phase would show the read, but the specification
                   gives no pixel value in scan mode, so no run can expect either
                   outcome. No trial bench was written for it.
zbp_top    0       ``u_part1`` BIST done is stuck at 1. The ring engines test 2,048 words
                   and the partitions' 512, and the controller waits for all of them, so
                   a partition's done never ends a run.
zbp_top    18      The branch gate of ``u_part3`` never closes. That costs power only,
                   because the partial sums of a partition that is not enabled are
                   masked at the adder, and the branch gates are no wake source of the
                   root gate. The trial monitors saw it in the idle window, and in the
                   partial window, where its clock ran in all 4,095 cycles while a
                   left-out partition of the unchanged RTL runs in 89, for the
                   configuration writes of the next pass. On a netlist,
                   ``make check-power`` fails a probe net inside a partition that toggles
                   in the idle run.
zbp_top    26      The enable of the ring March engines' clock gate is stuck at 1, so
                   the engines are clocked outside BIST as before that gate existed.
                   That costs power only: the engines stay idle and their outputs
                   hold, so no bench run can tell it, while the partial-load power
                   check would (1.2 mW in run t4). It survived the mutants runs of
                   top runs t6, t9, t10 and t12, and its proof ended without a verdict
                   in three of the four runs above.
zbp_top    32      In release 1.5's draw only: ``u_ring_march2`` enters each March element
                   after the first with its phase at 1, so the first word of the element
                   skips the element's first operation. Only a fault in that one word
                   and that one operation could show it, and the bench can force no
                   fault there. The engine ends a few cycles early, but the BIST
                   controller waits for the other three ring engines, which run the
                   full length, so done and the status come in the same cycle. This
                   rests on reading ``rtl/zbp_march.sv`` (the RUN state); no trial bench
                   was written for it.
zbp_top    93      The BIST write enable of one slice engine in ``u_part2`` is also high
                   outside the March elements. The SRAM ignores its BIST port while
                   A_BIST_EN is 0, and the one added access writes zeros to word 0 in the
                   cycle before the first element writes them. That access breaks the
                   datasheet's one-cycle rule, which the wrapper's assertion catches in
                   every run with BIST, but the mutants are simulated without
                   assertions. The trial monitors saw the rule broken at the SRAM's pins
                   in ``bist``, ``reset_core`` and ``reset_tap``.
zbp_top    106     ``u_ring_march1.element`` is not reset. The engine reads it only in a
                   run and sets it to 0 at each start. In idle it changes only the data
                   pins of the BIST port, which the SRAM ignores. The one run that cuts a
                   ring engine, ``reset_core``, does so in its second element, where the
                   kept value gives the same data bit as 0, so no pin changes there.
=========  ======  ======================================================================

Spare cells
-----------

Both levels hold clusters of spare cells for a later metal fix, which
``flow/common/spares.tcl`` places after global placement (Zelkova-BP plan,
Spare cells). The instance name of a spare begins with ``spare_`` and its
cluster's number, for example ``spare_003_nand2_1_0``, and the cluster's
``sg13g2_tielo`` cells hold every spare input low. The other checks leave
the spares out by that name, as the table below shows.

``make check-spares`` reads the routed databases of both levels in OpenROAD
with ``scripts/check_spares.tcl``. You choose other databases with
``SPARES_PART_ODB`` and ``SPARES_TOP_ODB``, whose defaults are
``6_final.odb`` in each level's flow results. The target does not build
them, and a missing database fails the check.

At each level the check groups the spares into clusters by their number and
fails when any of these items is missed:

===========  ==================================================================
Item         Passes when
===========  ==================================================================
ratio        the spares, tie cells left out, number at least 1.5% of the
             level's functional cells
placed       every spare is placed
contents     every cluster holds an inverter, a buffer, a NAND2, a NOR2, an
             AOI21, an OAI21, an XOR2, a MUX2 and an ``sg13g2_sdfrbpq_1``
clock gates  at least one cluster holds an ``sg13g2_slgcp_1``
inputs       every spare input is on a net that a tie cell alone drives, with
             no port on it
outputs      every spare output is open
distance     every functional cell lies within 150 um of the centroid of its
             nearest cluster
===========  ==================================================================

The functional cells are the level's instances of LEF class CORE that are
not spares. Decap and fill cells (class CORE SPACER), antenna diodes (CORE
ANTENNACELL) and macros are left out, and the design's own tie cells are
counted. The top's functional cells are its own, since the partition's
clusters serve the partition's cells. A cell's position is the centre of its
outline, and a cluster's centroid is the mean of the centres of its cells,
tie cells included.

The check prints the spares of each level by master, the total with its tie
cells, the cluster numbers that hold a clock gate, the functional cell
farthest from a cluster with its position, and the count and area of the
decap cells. When both levels are read, it also gives the design's total,
with the partition counted four times. It exits with 1 on a missed item, and
with 2 when it cannot read a database or a connection list.

Spares in use
~~~~~~~~~~~~~

A metal-only change takes spares into use. The check of such a level reads
the change's connection list as well (``SPARES_TOP_CONNECTIONS`` for the top and
``SPARES_PART_CONNECTIONS`` for the partition), which has one line for each
connection:

.. code-block:: text

   use   SPARE     PIN  NET  -- what it replaces
   move  INSTANCE  PIN  NET  -- what it replaces

Names are taken exactly as the database holds them, backslashes included
(``u_tap/dr\[28\]$_DFF_PN0_``). Blank lines and text from a ``#`` on are
comments, as for the ECO that applies the list. Any other line without this
form, a pin listed twice or a list without a connection stops the check
with status 2.

A spare named in a ``use`` line is in use, and serves the design as a
functional cell. The check prints the spares in use by master, by cluster
and in total, apart from the free ones, and adds these items:

=================  ==================================================================
Item               Passes when
=================  ==================================================================
list               every line names an instance and a signal pin that exist, a
                   ``use`` line a spare and a ``move`` line a cell that is no spare
spare connections  every listed pin of a spare in use is on its listed net, and
                   every other pin of that spare is still tied (an input) or open
                   (an output)
pin moves          every moved pin is on its listed net
registers in use   no spare flip-flop or clock gate is in use
=================  ==================================================================

The free spares are checked as before. A free spare with an input off its
tie or an output in use fails the inputs or outputs item, so a spare that the
change connected and the list leaves out fails there. The ratio, contents,
clock gates and distance items count every spare as before, in use or free,
and the spares in use are not added to the functional cells, because these
items judge the clusters that the base layers placed, which a metal-only
change cannot alter. A spare register or clock gate in use fails, because
the other checks leave spares out by name and the scan chain check fails a
spare flop on a chain. Release 1.5's change needs no register.

Spares in the other checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare is known by the last component of its instance name, so the spares
of a partition are found under ``u_part0`` to ``u_part3`` in the top. Each
check prints how many spares it left out.

=========================  ==============================================================
Check                      Spares
=========================  ==============================================================
``check-scan-chains``      Spare flops are left out of the rule that every flop is on a
                           chain, and a spare flop on a chain fails the check.
``check-clock-gating``     Spare flip-flops and clock gates are left out of the counts.
``flat-timing``            The spare flops' clock pins are left out of the unclocked
                           registers that ``check_setup`` reports.
``check-clock-tree``       The spare flops' clock pins are not sinks.
``check-floorplan-top-*``  Spare flops are left out of the count of scan flops.
``power``                  The spare cells are the unit ``spares``, and the decap and
                           fill cells the units ``decap`` and ``fill``. Their power
                           stays in every total, and the cell counts by kind leave the
                           spares out.
=========================  ==============================================================

Any other flop that is on no chain, has a constant or undriven clock, or is
reached by no clock still fails these checks. A spare in use keeps its name,
so its power stays in the unit ``spares`` and it is in none of the cell
counts by kind. The other checks leave out only spare flops and clock gates,
which the spare check keeps out of use.

Broken inputs
~~~~~~~~~~~~~

``make check-spares-faults`` runs each case below, and passes only when
every check fails with the expected message and the matching connection
list passes. The spare cases change a copy of the partition's database
through a script in ``tests/faults``. The flat timing case reads the
sign-off folders (``FLAT_PART_OUT`` and ``FLAT_TOP_OUT``) at the slow
corner in the functional mode. The scan chain
cases ``scan_flop_off_chain`` and ``scan_spare_on_chain`` run with the other
scan faults in ``make check-scan-faults``.

========================  ==============================================  ====================================
Case                      Input                                           Failure seen
========================  ==============================================  ====================================
spares_xor_removed        the XOR2 spares of the lowest numbered          contents: cluster 000 without xor2
                          cluster removed
spares_input_open         input A of one spare NAND2 left open            inputs: one input that no tie cell
                                                                          drives
spares_output_used        a spare inverter drives a functional NAND2      outputs: 1 spare output connected
spares_list_matching      a spare inverter in use (input A taken off its  passes every item
                          tie onto a NAND2's input net, output Y onto a
                          new net ``eco_fault_inverted``, to which that
                          NAND2's input A moves), with its matching list
spares_list_use_net       that database, input A listed on its tie net    spare connections: A on the NAND2's
                                                                          net, listed on the tie net
spares_list_move_net      the NAND2's input A listed on its old net       pin moves: 0 of 1 on their listed
                                                                          nets
spares_list_no_instance   a line for ``spare_999_inv_1_9`` added          list: no instance spare_999_inv_1_9
spares_list_no_pin        output Y listed as pin Z                        list: no signal pin Z, and spare
                                                                          connections: Y not listed
spares_list_unlisted      the line of input A left out                    spare connections: A not listed
spares_list_register      a spare flip-flop's D listed on its tie net     registers in use: 1
spares_list_unparsed      the move line without its reason                line 3 is unparsed (status 2)
floorplan_top_plain_flop  a flop without scan, not named as a spare,      scan flops: 1 plain
                          added to the top
clock_gating_tied_clock   the clock pins of the first slice's six valid   6 flip-flops of zbp_part have no
                          flags tied low                                  clock
flat_clock_leaf_off       the timing arcs of one core_clk leaf driver     6 unclocked register/latch pins
                          disabled by an added constraints file
scan_flop_off_chain       one scan flop bypassed in its chain and its     1 flop on no chain
                          SCD tied low
scan_spare_on_chain       a spare flop stitched between two scan flops    1 spare flop on a chain
========================  ==============================================  ====================================

The failures above were seen on a placed partition database with spares,
made from release 1.3's partition placement by ``flow/common/spares.tcl``
and detailed placement, which is no recorded run, and on release 1.3's top
database and sign-off folders, which have no spares. On that partition
database the check passed every item, with 849 spares in 35 clusters (4.85%
of 17,519 functional cells) and the farthest cell 131.0 um from its
cluster. Release 1.3's top has no spares, so ``make check-spares`` fails
there on the ratio, the clusters, the clock gates and the distance.

The connection list cases were seen as listed on release 1.4's routed
partition database, rebuilt from the same sources, which is no recorded
run. There the script took ``spare_027_inv_1_0`` into use and moved input A
of ``_371_`` to it. With the matching list every item passed, with 1 of
1,092 spares in use and 2,510 free inputs tied. The other spare cases failed
there with the messages above.

On partition run r14 (release 1.4) the check passes every item: 1,419
spares in 45 clusters, 1,092 without their 327 tie cells, which is 5.21% of
20,963 functional cells, a clock gate in 12 clusters, 2,511 inputs tied and
no output connected, and the farthest cell, ``wire8215`` at (546.5, 901.5),
134.8 um from cluster 019. On release 1.4 (runs r16 and t19, ``make
signoff``) the partition gives the same figures, and the top passes every
item: 5,073 spares in 161 clusters, 3,905 without their 1,168 tie cells,
which is 9.32% of 41,889 functional cells, a clock gate in 41 clusters,
8,978 inputs tied and no output connected, and the farthest cell,
``u_ring1/u_macro_3821`` at (1647.8, 954.5), 133.7 um from cluster 026.

What is not checked
~~~~~~~~~~~~~~~~~~~

* The distance is measured to the centroid of the nearest cluster, not to
  the nearest spare of the type that a fix needs.
* The spares are known by name only. A cell of the design whose instance
  name began with ``spare_`` would be left out of the other checks, and no
  RTL name does.
* The free spares are not timed. Their inputs are constant and their
  outputs open, so no path starts or ends at them. Spares in use lie on
  functional paths and are timed as any other cell.
* The connection list is held against the database, not against the
  revised RTL. That the connected spares give the revised function is for
  the equivalence proof of the patched netlist to show.
* A connection is compared by net name. How a new net is routed is left to
  sign-off.

Parted nets in the ECO's extraction
-----------------------------------

``scripts/spef_parted.py`` reads a SPEF file and lists every net whose pins
do not all lie on one connected network of its resistors, each with the
instances whose input pins lie off the driver's part of the network.
Sign-off's parasitics check fails such a net ("no or partial parasitics"),
and flat timing and the clock tree check refuse its driver. The top's ECO
(``flow/common/eco_tie_mend.tcl``) extracts its routed database with the
kit's OpenRCX rules, as sign-off does, runs the script on the result, mends
a parted spare tie net by moving the inputs of each listed gate to the
other tie of the same cluster nearest to it and routing the changed nets
again, and then extracts once more. It mends up to three rounds
(``TOP_MEND_ROUNDS``) and stops if a net is still parted after the last. A
parted net that is not a spare tie net stops the ECO.

The script exits with 0 when every net is whole, 1 when a net is parted and
2 when it cannot judge: an unreadable file, a file without nets, a net
without ``*END`` or an unparsed line in a net's connections or resistors.
It was seen to fail on two bad inputs: on sign-off's SPEF of run t17 (typical
corner) it gave ``1 of 43316 nets with pins apart in the RC network:
spare_065_tie_3`` with status 1, and on a missing file status 2. On the
extraction of trial mend of that run (the same net's loads moved by hand) it
gave 0 of 43316 with status 0. In release 1.4's ``make signoff`` (run t19) the ECO's
first check found the same net parted, the mend moved three inputs of
``spare_065_o21ai_1_0`` to ``spare_065_tie_4`` and the second check found
every net whole; sign-off's parasitics check then passed
(``runs/zbp_top_t19.rst``).

On the extraction of run t22's second check, the script names
``spare_025_tie_3`` with the gates ``spare_025_o21ai_1_0`` and
``spare_025_o21ai_1_1``: every load of that net lay off the tie's part,
while t22's mend, which then moved the gate nearest to another tie, had
moved ``spare_025_a21oi_1_1`` from the tie's own part. The current mend,
run on a copy of t22's database after its first mend, moved both listed
gates, removed the tie net that had no load left (FLW-0830) and routed; the
next check found every net whole. In run t23 the first check found
``spare_040_tie_1`` parted, the mend moved its four loads to
``spare_040_tie_5`` and removed the net, and the second check found every
net whole; sign-off's parasitics check passed (``runs/zbp_top_t23.rst``).

Strict antenna check
--------------------

``make check-antenna-strict`` (``scripts/antenna_strict.py``) runs a copy of
the kit's KLayout antenna deck on the top's GDS, in which the partitions and
the SRAMs stand with their own metal and gates. The kit's deck takes a net
as protected on every layer once any diode is joined to it; the copy, which
the script writes into ``build/antenna/TOP`` at run time from the kit's
deck, counts a diode or a driver's diffusion only from the metal layer that
joins it: the net-wide diode flag is 0, and each layer's area counts 0 where
a diode is joined on that layer or below. Every gate is then held to the
deck's Ant.b limit of 200 on the cumulative ratio of each metal, and a gate
at or over 200 stands up to 220, as the sign-off tool's guide allows for
this copy of the deck (``signoff help closing``, section ihp-sg13g2). The
script fails on a gate over 220, on an item of another antenna rule, when
any of the three edits does not match the kit's deck exactly once, when
KLayout ends with an error or writes no report, and when the report has no
Ant.b category or an item that it cannot read. It lists each gate at or
over 200, marked ``over`` or ``stands``, with its first layer at or over the
limit and its worst ratio, and, from the routed database, the cell under it (the partition or
SRAM for a gate inside one) with that cell's input nets. It runs in
``make signoff`` for each product's top and takes about half an hour at
four threads (``ANTENNA_THREADS``).

``make check-antenna-strict-faults``, which ``make ci`` runs, builds three
inputs with ``tests/faults/antenna_long_wire.py``: an ``sg13g2_inv_1`` from
the kit's cell library with 1,500 um of Metal2 joined to its input by a
Via1, and in two of them an ``sg13g2_antennanp`` beside it, joined to the
wire in two ways.

=======  ==========================================  ===========================================
Input    Diode                                       Result
=======  ==========================================  ===========================================
none     none                                        FAIL, both gates 1241 on Metal2 (over)
metal2   joined to the wire by a Metal2 bridge       PASS
metal3   joined only by a Metal3 bridge, 100 um up   FAIL, both gates 1241 on Metal2 (over)
=======  ==========================================  ===========================================

The third input is the kind of net that the kit's deck passes: its diode is
joined to the net, but only after the Metal2 wire that breaks the limit.

=============  ==========  ==========================================================  ======
Run            KLayout     Gates at or over 200                                        Result
=============  ==========  ==========================================================  ======
r21 (alone)    6.6 min     2 nets inside the partition, 201 on Metal2, 202 on Metal4   PASS
r5 (alone)     7.8 min     none                                                        PASS
t25            29.8 min    the same 2 nets inside the partition                        PASS
t6             28.4 min    4 top nets, 201 to 204 on Metal3 and Metal4                 PASS
=============  ==========  ==========================================================  ======

The partitions were read alone with the script by hand, with their input
wires only; the tops are the targets' runs (``runs/zbp_top_t25.rst`` and
``runs/zbp_top_a4_t6.rst``). No partition input, gate driven by a
partition or SRAM input is at or over the limit in either top.

No CI run can show a fault of this kind: CI builds the partitions through
placement only, and the check needs the routed GDS of a whole product,
which takes the flow about two hours. The check's runs on the products are
in the run records.
