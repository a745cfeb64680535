#!/usr/bin/env python3
"""Layout picture of the revised zbp_top with the ECO marked."""

import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom to top: LEF/DEF layer, fill, frame, dither pattern
STYLES = [
    ("TopMetal1", 0xF0E890, 0xE0D060, 5),
    ("TopMetal2", 0xC8D8F0, 0xA0B8E0, 5),
    ("Metal4.OBS", 0xB8B8C8, 0x505060, 0),
    ("OUTLINE", 0xC08040, 0x905020, 1),
]
MARKS = [
    ("eco_wires", 1002, 0x0000E0),
    ("eco_cells", 1003, 0xE00000),
]

# Shapes of the touched nets and boxes of the used and moved cells, in um
DUMP = """read_db {odb}
set block [ord::get_db_block]
set handle [open {out} w]
foreach name [split [string trim [read [open {nets}]]] "\\n"] {{
  set net [$block findNet $name]
  if {{$net eq "NULL" || [$net getWire] eq "NULL"}} continue
  foreach shape [[$net getWire] getShapes] {{
    puts $handle "wire [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]"
  }}
}}
foreach name [split [string trim [read [open {cells}]]] "\\n"] {{
  set inst [$block findInst $name]
  if {{$inst eq "NULL"}} {{
    error "no instance $name"
  }}
  set box [$inst getBBox]
  puts $handle "cell [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}}
close $handle
write_def {routed}
"""

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("connections")
parser.add_argument("rerouted")
parser.add_argument("png")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="draw only this window, in um, at its own aspect")
parser.add_argument("--grow", type=float, default=6.0, help="um added round each marked cell")
args = parser.parse_args()

# Read the cells that the connection list names
cells = []
with open(args.connections) as handle:
    for line in handle:
        text = line.split("#")[0].strip()
        if text:
            cells.append(text.split()[1])
cells = sorted(set(cells))
print(f"picture: {len(cells)} cells in {args.connections}")

with tempfile.TemporaryDirectory() as scratch:
    # Dump the marks and write the database as DEF
    print(f"picture: reading {args.odb}")
    cell_list = os.path.join(scratch, "cells.txt")
    with open(cell_list, "w") as handle:
        handle.write("\n".join(cells) + "\n")
    marks = os.path.join(scratch, "marks.txt")
    routed = os.path.join(scratch, "routed.def")
    script = os.path.join(scratch, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP.format(odb=args.odb, out=marks, nets=args.rerouted, cells=cell_list, routed=routed))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)
    shapes = {"wire": [], "cell": []}
    with open(marks) as handle:
        for line in handle:
            kind, *box = line.split()
            shapes[kind].append(tuple(map(float, box)))
    print(f"picture: {len(shapes['wire'])} wire shapes of the touched nets, {len(shapes['cell'])} cells")

    # Load the DEF over the LEF views, without its wiring
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = args.lefs
    config.macro_resolution_mode = 1
    config.produce_routing = False
    config.produce_special_routing = True
    options.lefdef_config = config
    view = lay.LayoutView()
    view.load_layout(routed, options, True)

# Add the marks, the cells grown so that they show at the picture's scale
layout = view.active_cellview().layout()
top = view.active_cellview().cell
wire_layer = layout.layer(MARKS[0][1], 0, MARKS[0][0])
cell_layer = layout.layer(MARKS[1][1], 0, MARKS[1][0])
for x0, y0, x1, y1 in shapes["wire"]:
    top.shapes(wire_layer).insert(db.DBox(x0, y0, x1, y1))
for x0, y0, x1, y1 in shapes["cell"]:
    top.shapes(cell_layer).insert(db.DBox(x0 - args.grow, y0 - args.grow, x1 + args.grow, y1 + args.grow))

# Draw the outline, macros, top straps and the marks
names = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
view.clear_layers()
for name, fill, frame, pattern in STYLES + [(name, color, color, 0) for name, _, color in MARKS]:
    if name not in names:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{names[name].layer}/{names[name].datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 2 if name in ("eco_wires", "eco_cells") else 1
    view.insert_layer(view.end_layers(), node)

# Save it 2:1, as the die, or a window at its own aspect
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
if args.window:
    x0, y0, x1, y1 = args.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.png, args.width, int(args.width * (y1 - y0) / (x1 - x0)))
else:
    view.zoom_fit()
    view.save_image(args.png, args.width, args.width // 2)
print(f"picture: wrote {args.png}")
