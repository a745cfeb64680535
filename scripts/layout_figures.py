#!/usr/bin/env python3
"""Layout figures of a routed DEF."""

import argparse
import collections
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
args = parser.parse_args()

counts = collections.Counter()
wire = collections.Counter()
vias = collections.Counter()
section = None
digest = hashlib.sha256()
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
layer = None
last = None

print(f"layout_figures: reading {args.def_file}", file=sys.stderr)
with open(args.def_file) as handle:
    for line in handle:
        digest.update(line.encode())
        words = line.split()
        if not words:
            continue

        # Follow the sections that hold cells and wires
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and words[-1] == ";":
            section = words[0]
            counts[section.lower()] = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        # Count the cells by kind
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            if name.startswith("spare_"):
                counts["cells spare"] += 1
            elif re.search(r"(decap|fill|antenna)", master):
                counts["cells physical"] += 1
            elif master.startswith("RM_IHPSG13") or master == "zbp_part":
                counts["cells macro"] += 1
            else:
                counts["cells logic"] += 1
            continue

        # Add up the signal wires and vias by layer
        if section == "NETS":
            if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                layer, body = words[2], line.split(words[2], 1)[1]
                last = None
            elif words[0] == "NEW":
                layer, body = words[1], line.split(words[1], 1)[1]
                last = None
            elif layer and words[0] == "(":
                body = line
            else:
                if words[0] == "-":
                    layer = None
                continue
            for match in point.finditer(body):
                x, y = match.group(1), match.group(2)
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    wire[layer] += abs(x - last[0]) + abs(y - last[1])
                else:
                    x, y = int(x), int(y)
                last = (x, y)
            tail = body.rsplit(")", 1)[-1].split()
            if tail and not tail[0].startswith(("+", ";")) and "(" not in tail[0]:
                vias[tail[0]] += 1
            continue

for key in ("components", "pins", "specialnets", "nets"):
    print(f"{key} {counts[key]}")
for kind in ("logic", "macro", "physical", "spare"):
    print(f"cells {kind} {counts['cells ' + kind]}")
for name in sorted(wire):
    print(f"wire_um {name} {wire[name] / 1000:.3f}")
for name in sorted(vias):
    print(f"vias {name} {vias[name]}")
print(f"def_sha256 {digest.hexdigest()}")
