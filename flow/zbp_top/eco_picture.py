#!/usr/bin/env python3
"""Layout picture of the revised zbp_top with the ECO marked."""

import argparse
import os
import re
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
    ("other_wires", 1001, 0x40B0B0),
    ("eco_wires", 1002, 0x0000E0),
    ("eco_cells", 1003, 0xE00000),
]

# Shapes of the touched nets and boxes of the used and moved cells, in um
DUMP = """read_db {odb}
set block [ord::get_db_block]
set handle [open {out} w]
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
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def net_wires(path, names, half_width):
    """Boxes of the routed segments of the named nets in a DEF, in um."""
    boxes = []
    inside = False
    take = False
    last = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not inside or not words:
                continue
            if words[0] == "-":
                take = words[1] in names
                continue
            if not take:
                continue
            if not (words[0] == "NEW" or words[:2] in (["+", "ROUTED"], ["+", "FIXED"])):
                continue
            last = None
            for match in POINT.finditer(line):
                x, y = match.group(1), match.group(2)
                x = last[0] if x == "*" else int(x) / 1000
                y = last[1] if y == "*" else int(y) / 1000
                if last is not None:
                    boxes.append((min(x, last[0]) - half_width, min(y, last[1]) - half_width,
                                  max(x, last[0]) + half_width, max(y, last[1]) + half_width))
                last = (x, y)
    return boxes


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
parser.add_argument("--wire", type=float, default=2.0, help="um drawn on each side of a rerouted wire")
args = parser.parse_args()

# Read the cells and nets that the connection list names
cells = []
listed = set()
with open(args.connections) as handle:
    for line in handle:
        text = line.split("#")[0].strip()
        if text:
            cells.append(text.split()[1])
            listed.add(text.split()[3])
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
        handle.write(DUMP.format(odb=args.odb, out=marks, cells=cell_list, routed=routed))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)
    shapes = {"cell": []}
    with open(marks) as handle:
        for line in handle:
            kind, *box = line.split()
            shapes[kind].append(tuple(map(float, box)))
    with open(args.rerouted) as handle:
        names = set(handle.read().split())
    shapes["eco"] = net_wires(routed, names & listed, args.wire)
    shapes["other"] = net_wires(routed, names - listed, args.wire)
    print(f"picture: {len(names & listed)} listed and {len(names - listed)} other rerouted nets, "
          f"{len(shapes['cell'])} cells")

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
for (name, number, _), kind in zip(MARKS, ("other", "eco")):
    layer = layout.layer(number, 0, name)
    for x0, y0, x1, y1 in shapes[kind]:
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
cell_layer = layout.layer(MARKS[2][1], 0, MARKS[2][0])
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
    node.width = 2 if name in ("eco_wires", "other_wires", "eco_cells") else 1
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
