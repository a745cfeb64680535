"""Antenna check of a GDS in which a diode or driver counts only from the metal that joins it.

The kit's antenna deck (rule_decks/antenna.drc, rules Ant.b and Ant.e) marks
a gate's net as protected for every metal layer once any diode is joined to
it, even where only a higher metal joins the diode, so it passes nets whose
lower metals break the cumulative ratio before the diode is reached. This
check writes a copy of that deck at run time into the output folder with
three edits: the net-wide diode flag is 0, and each layer's ratio counts 0
where a diode (or a driver's diffusion, which the deck's diode layer
covers) is joined on that layer or below it, and the area of the layer
otherwise. Every gate is then held to Ant.b's limit on the cumulative ratio
of each metal, with the metal and gates inside macros, which OpenROAD's
check_antennas does not see.

Each item over the limit is listed with its layer, the cumulative ratio and
its place. A gate at or over Ant.b's limit (200 in the kit's rule values,
the technology LEF's ANTENNACUMAREARATIO) stands up to a ratio of 220
(--stand), as the sign-off tool's guide allows for this copy of the deck
(``signoff help closing``, section ihp-sg13g2). The check fails on a gate
over 220, on an item of another antenna rule of the deck, on a deck edit
that does not match the kit's deck exactly once, on a KLayout run that ends
with an error or writes no report, and on an item that it cannot read.

    python scripts/antenna_strict.py --gds G --top T --out DIR [--threads N] [--odb DB]

With --odb, each item is named by the cell under it in the routed database
and that cell's input nets (a macro, for a gate inside a partition or an
SRAM), for the report alone.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# (name, pattern, replacement): each must match the kit's deck exactly once
EDITS = [
    ("net-wide diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode layer beside each metal", r"\{ var =>", '{ "d" => diode, var =>'),
    ("layer area counts 0 once a diode is joined", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print("antenna_strict: FAIL: %s" % message)
    sys.exit(1)


def strict_deck(out):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), DECK_DIR)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail("no kit antenna deck at %s" % source)
    text = open(source).read()
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            fail("deck edit '%s' matched %d times in %s, not once" % (name, count, source))
    # The deck finds its rule values beside itself
    text, count = re.subn(r"^( *)script_dir = .*$", lambda match: "%sscript_dir = '%s'" % (match.group(1), deck_dir),
                          text, flags=re.M)
    if count != 1:
        fail("deck edit 'rule folder' matched %d times in %s, not once" % (count, source))
    deck = os.path.join(out, "strict_antenna.drc")
    with open(deck, "w") as handle:
        handle.write("# Written by scripts/antenna_strict.py from the kit's %s/antenna.drc; do not edit\n" % DECK_DIR)
        handle.write(text)
    return deck


NAMES_TCL = """
# Name the cell under each item: reads lines "index x y" (um) from ZBP_ANT_POINTS
read_db $::env(ZBP_ANT_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set points {}
set file [open $::env(ZBP_ANT_POINTS)]
while {[gets $file line] >= 0} {
  lassign $line index x y
  lappend points [list $index [expr {round($x * $units)}] [expr {round($y * $units)}]]
}
close $file
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach point $points {
    lassign $point index x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set nets {}
    if {[[$inst getMaster] isBlock]} {
      puts "name $index [$inst getName] [[$inst getMaster] getName] (the gate lies inside this macro)"
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend nets "[[$iterm getMTerm] getName]:[[$iterm getNet] getName]"
    }
    puts "name $index [$inst getName] [[$inst getMaster] getName] [join $nets ,]"
  }
}
"""


def name_items(items, odb, out):
    """Name the cell (a macro for a gate inside one) under each item, from the routed database."""
    points = os.path.join(out, "points.txt")
    script = os.path.join(out, "names.tcl")
    with open(points, "w") as handle:
        for index, item in enumerate(items):
            if item["box"]:
                x0, y0, x1, y1 = item["box"]
                handle.write("%d %.3f %.3f\n" % (index, (x0 + x1) / 2, (y0 + y1) / 2))
    with open(script, "w") as handle:
        handle.write(NAMES_TCL)
    environment = dict(os.environ, ZBP_ANT_ODB=odb, ZBP_ANT_POINTS=points)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail("naming the items from %s ended with status %d" % (odb, result.returncode))
    for line in result.stdout.splitlines():
        if line.startswith("name "):
            words = line.split(None, 3)
            item = items[int(words[1])]
            item.setdefault("cells", []).append(" ".join(words[2:]))


def run(args):
    # KLayout takes a relative report path from the input's folder
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)
    deck = strict_deck(args.out)
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    for stale in (report,):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=%s" % args.gds, "-rd", "topcell=%s" % args.top,
               "-rd", "report=%s" % report, "-rd", "threads=%d" % args.threads]
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    minutes = (time.time() - start) / 60
    if status != 0:
        fail("KLayout ended with status %d after %.1f min, log %s" % (status, minutes, log))
    if not os.path.isfile(report):
        fail("KLayout wrote no report, log %s" % log)
    items = read_report(report)
    return items, minutes


STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
         "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
         "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def read_report(report):
    root = ElementTree.parse(report).getroot()
    categories = [(element.findtext("name") or "").strip("'") for element in root.iter("category")]
    if not any(name.startswith("Ant.b_") for name in categories):
        fail("the report %s has no category Ant.b_: the deck did not run its cumulative rules" % report)
    # KLayout reports a gate inside a cell in that cell's coordinates, with
    # one of the cell's placements in its parent
    placements = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        ref = cell.find("references/ref")
        if name and ref is not None:
            placements[name] = (ref.findtext("parent"), ref.findtext("trans"))
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        path = [cell]
        trans = db.DCplxTrans()
        while cell in placements:
            parent, text = placements[cell]
            trans = db.DCplxTrans.from_s(text) * trans
            cell = parent
            path.append(cell)
        values = [value.text or "" for value in item.iter("value")]
        box = None
        properties = {}
        for value in values:
            if value.startswith("polygon:") or value.startswith("box:"):
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value)]
                if len(numbers) < 4 or len(numbers) % 2:
                    fail("cannot read the shape '%s' in %s" % (value, report))
                box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (-?\d+(?:\.\d+)?(?:e-?\d+)?)", value.strip())
            if not match:
                fail("cannot read the value '%s' of an item %s in %s" % (value, category, report))
            properties[match.group(1)] = float(match.group(2))
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = None
        if category.startswith(("Ant.b_", "Ant.d_")):
            if STEPS.get(layer) not in properties:
                fail("item %s in %s carries no ratio %s" % (category, report, STEPS.get(layer)))
            ratio = properties[STEPS[layer]]
        if box is None:
            fail("item %s in %s has no shape" % (category, report))
        moved = trans * db.DBox(*box)
        items.append({"category": category, "layer": layer, "ratio": ratio, "cell": path[0],
                      "box": (moved.left, moved.bottom, moved.right, moved.top), "path": " in ".join(path)})
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stand", type=float, default=220.0,
                        help="a gate at or over Ant.b's limit of 200 stands up to this ratio")
    parser.add_argument("--odb", help="routed database that names the cells under the items")
    parser.add_argument("--report", help="judge this report again without running KLayout")
    args = parser.parse_args()
    if args.report:
        items, minutes = read_report(args.report), 0.0
    else:
        if not os.path.isfile(args.gds):
            fail("no GDS %s" % args.gds)
        items, minutes = run(args)
    if items and args.odb:
        os.makedirs(args.out, exist_ok=True)
        name_items(items, args.odb, args.out)
    print("antenna_strict: %s (%s): %d items of the strict deck, KLayout %.1f min" % (args.top, args.gds, len(items), minutes))
    # One line for each gate: its first layer over the limit and its worst ratio
    gates = {}
    for item in items:
        key = item["box"]
        entry = gates.setdefault(key, {"items": [], "cells": item.get("cells", [])})
        entry["items"].append(item)
    over = 0
    standing = 0
    for key, entry in sorted(gates.items()):
        ratios = [item for item in entry["items"] if item["ratio"] is not None]
        others = sorted(set(item["category"] for item in entry["items"] if item["ratio"] is None))
        verdict = "over"
        if ratios:
            first = min(ratios, key=lambda item: list(STEPS).index(item["layer"]))
            worst = max(ratios, key=lambda item: item["ratio"])
            text = "%.0f on %s first, worst %.0f on %s" % (first["ratio"], first["layer"], worst["ratio"], worst["layer"])
            if worst["ratio"] <= args.stand and not others:
                verdict = "stands"
        if others:
            text = (text + "; " if ratios else "") + "rules " + ", ".join(others)
        if verdict == "over":
            over += 1
        else:
            standing += 1
        where = "gate at (%.2f, %.2f) of %s" % ((key[0] + key[2]) / 2, (key[1] + key[3]) / 2,
                                                entry["items"][0]["path"])
        cells = "; ".join(entry["cells"]) if entry["cells"] else "no cell named"
        print("antenna_strict: %s %s, %s: %s" % (verdict, where, cells, text))
    if standing:
        print("antenna_strict: %d gates at or over the limit of 200 stand at %.0f or less" % (standing, args.stand))
    if over:
        print("antenna_strict: FAIL: %d gates over %.0f on Ant.b (or breaking another antenna rule)" % (over, args.stand))
        sys.exit(1)
    print("antenna_strict: PASS: no gate over %.0f on Ant.b, with each diode and driver counted from the metal that joins it" % args.stand)


if __name__ == "__main__":
    main()
