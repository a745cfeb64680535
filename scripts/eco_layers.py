#!/usr/bin/env python3
"""Nets, metal and via layers that an ECO changed, from two routed DEFs."""

import argparse
import collections
import re
import sys

LAYER = re.compile(r"\b(Metal\d|TopMetal\d)\b")
VIA = re.compile(r"\b(Via\d\w*|TopVia\d\w*|via\d\w*)\b")


def read_nets(path):
    """Each signal net's routing, split by metal layer and by via."""
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = words[1]
                nets[name] = collections.defaultdict(list)
                continue
            if name is None:
                continue
            text = line.strip()
            found = LAYER.search(text)
            if found and ("ROUTED" in text or text.startswith("NEW")):
                nets[name][found.group(1)].append(text)
            for via in VIA.findall(text):
                nets[name]["via " + via].append(text)
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revised")
parser.add_argument("--list", help="write the changed nets here")
args = parser.parse_args()

print(f"eco_layers: reading {args.base} and {args.revised}", file=sys.stderr, flush=True)
base = read_nets(args.base)
revised = read_nets(args.revised)
changed = sorted(name for name in set(base) | set(revised) if base.get(name) != revised.get(name))
layers = collections.Counter()
for name in changed:
    old = base.get(name, {})
    new = revised.get(name, {})
    for key in set(old) | set(new):
        if sorted(old.get(key, [])) != sorted(new.get(key, [])):
            layers[key] += 1

print(f"nets_changed {len(changed)}")
print(f"nets_added {len(set(revised) - set(base))}")
for key in sorted(layers):
    print(f"layer {key.replace(' ', '_')} {layers[key]} nets")
if args.list:
    with open(args.list, "w") as handle:
        handle.write("\n".join(changed) + "\n")
