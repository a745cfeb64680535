zbp_part run p2: placed partition
=================================

This run is the partition placed and repaired for
setup with scan flops, the RTL's 40 clock gates, 5% OCV and 0.35 ns of
setup uncertainty. It was made by ``make place-part`` with 8 threads, and
``make check-floorplan-part`` passes on it.

.. image:: zbp_part_p2.png
   :width: 300

The picture shows the placed cells and the three SRAM strips (north), with
the signal and supply wiring hidden.

Floorplan
---------

Synthesis gives 15,127 standard cells and 3 SRAMs, of which 857 are ABC
buffers that the floorplan step removes. The floorplan step then adds a tie
cell for every tied pin (13,485 um2) and swaps the 2,118 flip-flops for
their scan twins (30,772 um2)::

  [INFO FLW-0910] cells 214596 um2 (less 8410 um2 of ABC buffers), ties add 13485 um2, scan flops 30772 um2, macros 450307 um2
  [INFO FLW-0911] die 841.92 x 1683.84 um, core 821.76 x 1661.16 um at 52.0%

At 52% these 709,000 um2 need a core of 1.364 mm2. With margins of
10.08 um across and 11.34 um along (whole sites and rows), a 1:2 die is
841.92 x 1683.84 um.

The SRAMs stand R90, pins east, with their north edges on the core's. The
core is split into three slices of 273.9 um, and each SRAM takes the west
191.34 um of its slice. A halo of 10.08 um on every side is cut out of the
rows, which leaves a logic column of 62.4 um beside each pin edge (72.5 um
for the east slice, whose column ends at the core edge)::

  [INFO FLW-0921] g_slice\[0\].u_angle/u_sram/u_macro at (10.08, 886.20) R90, strip 191.34 x 784.48 um, logic column 62.42 um
  [INFO FLW-0921] g_slice\[1\].u_angle/u_sram/u_macro at (284.16, 886.20) R90, strip 191.34 x 784.48 um, logic column 62.42 um
  [INFO FLW-0921] g_slice\[2\].u_angle/u_sram/u_macro at (557.76, 886.20) R90, strip 191.34 x 784.48 um, logic column 72.50 um

All 143 pins are on Metal4 at the south edge, 5.28 um apart, in the order
configuration, row broadcast, coordinate broadcast, clock and reset,
partial sums, BIST and test. The TopMetal1 straps (2.2 um, pairs every
68.52 um, a quarter of the slice pitch) are the partition's supply pins. A
VDD strap is centred on the 39 um of each SRAM's VDD! bars by its pin edge,
and every strap crossing an SRAM lands on all 68 of its Metal4 bars of that
net through a via stack with Metal5.

Timing
------

Ideal clocks, placement parasitics, slow corner for setup:

=====  ========  ========  ==================================================
Mode   WNS (ns)  TNS (ns)  Worst path
=====  ========  ========  ==================================================
func   +1.88     0         bist_start to ``u_io.bist_start_q``
bist   +1.88     0         the same
shift  +11.83    0         the same, at 50 ns
=====  ========  ========  ==================================================

The worst paths are the port inputs. Most port registers sit within 50 um
of their pins, but a few with loads far inside are placed by them
(``u_io.bist_start_q`` 0.78 mm and ``u_io.row_first_q`` 0.62 mm away), so
their port buffer drives about 130 fF::

  8.200    8.200 ^ input external delay
  0.659    8.867 ^ input1867/X (sg13g2_buf_1)
  0.112    8.978 ^ u_io.bist_start_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  1.88 slack (MET)

Between registers the SRAM read binds: 6.80 ns from A_CLK to A_DOUT,
0.80 ns of repeaters to the BIST comparators in ``u_mbist`` (placed in
the south half) and 0.63 ns of compare leave 2.82 ns. The slices' address
paths from the u stepper reach the SRAM at 6.37 ns. No path needs an RTL
change at this stage.

Hold is left for the repair after the clock tree. Its worst is -0.39 ns at
the slow corner, on SRAM data inputs, which ask for up to 1.05 ns of hold
there (TNS -26.7 ns at the fast corner).

Run times
---------

=================================  =========
Step                               Time
=================================  =========
Synthesis (Yosys, one thread)      22 s
Floorplan, macros, rows, grid      18 s
Global placement                   3 min 48 s
Resizing                           39 s
Detailed placement and repair      57 s
=================================  =========

Checks
------

The placement step ends by connecting the supplies of the buffers added
since the power grid, and stops on an unconstrained endpoint other than the
open scan inputs, an illegal cell or macro, a supply pin on no net or an
open grid. The floorplan step first stops if the constraints named an object
that the netlist lacks. All of these pass here.

``make check-floorplan-part`` passes every item (utilization 52.00%,
aspect 2.0000, three SRAMs R90 in the north half with halos and no row or
cell inside them, 143 of 143 pins on the south edge, none above Metal5,
routing layers Metal2 to Metal5).

``signoff run signoff/zbp_part.toml --early`` on this database passes lock,
exceptions and constrained, and fails sdc only because the configuration
has no ``[[timing.port]]`` entries yet. With the port budgets of
``constraints/zbp_part/func.sdc`` added as entries, in a copy outside the
repository, the run ended SIGNOFF PARTIAL with sdc passing.

Not run or not met
------------------

- The scan inputs (SCD) are open until the chains are stitched, and the
  2,118 of them are the only unconstrained endpoints.
- The logic columns beside slices 0 and 1 hold few cells: the placer keeps
  the capture registers and the BIST engines in the south half. Timing
  does not suffer, but the SRAM data wires run up to 0.7 mm down the
  columns.
- No global route, clock tree, hold repair, IR analysis or DRC was run.
