"""Inputs of check-antenna-strict: an inverter whose input carries a long wire.

Writes a GDS with one sg13g2_inv_1, read at run time from the kit's cell
library, and a Metal2 wire of 0.2 um by 1,500 um joined to its input A by a
Via1. The wire's 300 um2 over the inverter's gate area is far above the
limit of 200. DIODE says how a sg13g2_antennanp beside it is joined:

    none    no diode: the check must fail (ratio 1241 on Metal2)
    metal2  the diode joined to the wire on Metal2: the check must pass
    metal3  the diode joined only through a Metal3 bridge: the check must
            fail, since the wire's Metal2 is etched before the bridge joins

    python tests/faults/antenna_long_wire.py OUT.gds DIODE
"""

import os
import sys

import klayout.db as db

METAL1_PIN = (8, 2)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
DIODE_X_UM = 4.8
WIRE_UM = 1500.0


def pin_a(layout, cell):
    """The Metal1 pin shape under a cell's label A."""
    pin_layer = layout.find_layer(*METAL1_PIN)
    label_layer = layout.find_layer(8, 25)
    if pin_layer is None or label_layer is None:
        sys.exit("antenna_long_wire: the cell library has no Metal1 pin or label layer")
    labels = [shape.text for shape in cell.shapes(label_layer).each() if shape.is_text() and shape.text.string == "A"]
    if len(labels) != 1:
        sys.exit("antenna_long_wire: %s has %d labels A" % (cell.name, len(labels)))
    point = db.Point(labels[0].x, labels[0].y)
    pins = [shape.box for shape in cell.shapes(pin_layer).each() if shape.is_box() and shape.box.contains(point)]
    if len(pins) != 1:
        sys.exit("antenna_long_wire: no single Metal1 pin shape under the label A of %s" % cell.name)
    return pins[0]


def via(centre):
    return db.Box(centre.x - 95, centre.y - 95, centre.x + 95, centre.y + 95)


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("none", "metal2", "metal3"):
        sys.exit(__doc__)
    diode = sys.argv[2]
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(cells)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("antenna_long_wire: no sg13g2_inv_1 in %s" % cells)

    pin = pin_a(layout, inverter)

    top = layout.create_cell("antenna_fault")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    centre = pin.center()
    unit = int(round(1 / layout.dbu))
    wire = db.Box(centre.x - 100, centre.y - 100, centre.x + 100, centre.y - 100 + int(WIRE_UM * unit))
    top.shapes(layout.layer(*VIA1)).insert(via(centre))
    top.shapes(layout.layer(*METAL2)).insert(wire)

    if diode != "none":
        cell = layout.cell("sg13g2_antennanp")
        if cell is None:
            sys.exit("antenna_long_wire: no sg13g2_antennanp in %s" % cells)
        shift = int(DIODE_X_UM * unit)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(shift, 0))))
        spot = pin_a(layout, cell).center() + db.Vector(shift, 0)
        top.shapes(layout.layer(*VIA1)).insert(via(spot))
        if diode == "metal2":
            # A Metal2 bridge from the diode's pin to the wire
            top.shapes(layout.layer(*METAL2)).insert(db.Box(centre.x - 100, spot.y - 100, spot.x + 100, spot.y + 100))
        else:
            # A Metal2 stub on the diode's pin and a Metal3 bridge to the wire, 100 um up
            high = centre.y + 100 * unit
            top.shapes(layout.layer(*METAL2)).insert(db.Box(spot.x - 100, spot.y - 100, spot.x + 100, high + 100))
            top.shapes(layout.layer(*VIA2)).insert(via(db.Point(spot.x, high)))
            top.shapes(layout.layer(*VIA2)).insert(via(db.Point(centre.x, high)))
            top.shapes(layout.layer(*METAL3)).insert(db.Box(centre.x - 100, high - 100, spot.x + 100, high + 100))

    # Keep only the fault's cell tree
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(sys.argv[1])
    print("antenna_long_wire: wrote %s, sg13g2_inv_1 with %.0f um of Metal2 on its input, diode: %s" % (sys.argv[1], WIRE_UM, diode))


if __name__ == "__main__":
    main()
