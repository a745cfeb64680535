#!/usr/bin/env python3
"""List the nets of a SPEF file whose pins do not lie on one connected RC network.

Sign-off's parasitics check fails a net whose extracted network leaves a pin
apart ("no or partial parasitics"), and the flat timing and clock tree
checks refuse its driver. The top's ECO runs this on its own extraction
(flow/common/eco_tie_mend.tcl) and writes one line a parted net to the
output file: the net's name, then the names of the instances with an input
pin off the driver's part of the network (off the largest part where the
net has no driver). Exit status 0 when every net is whole, 1 when some net
is parted, 2 when the file cannot be read or a line cannot be parsed.
"""
import argparse
import sys


def parted_nets(path):
    names = {}
    parted = []
    section = None
    net = None
    mode = None
    pins = []
    edges = []
    nets = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                if len(words) < 3:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                section, net, mode, pins, edges = "net", words[1], None, [], []
                drivers = []
                nets += 1
                continue
            if section != "net":
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                mode = words[0]
            elif words[0] == "*END":
                apart = apart_pins(pins, drivers, edges)
                if apart:
                    instances = sorted({names.get(pin.rsplit(":", 1)[0], pin.rsplit(":", 1)[0]) for pin in apart})
                    parted.append((names.get(net, net), instances))
                section = None
            elif mode == "*CONN":
                if words[0] not in ("*I", "*P") or len(words) < 3:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                pins.append(words[1])
                if words[2] == "O":
                    drivers.append(words[1])
            elif mode == "*RES":
                if len(words) < 4:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                edges.append((words[1], words[2]))
    if section == "net":
        raise ValueError(f"{path}: the last net has no *END")
    if nets == 0:
        raise ValueError(f"{path}: no *D_NET")
    return nets, parted


def apart_pins(pins, drivers, edges):
    """The input pins off the driver's part of the network, or [] if whole."""
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[root(a)] = root(b)
    parts = {}
    for pin in pins:
        parts.setdefault(root(pin), []).append(pin)
    if len(parts) <= 1:
        return []
    if drivers:
        main_part = root(drivers[0])
    else:
        main_part = max(parts, key=lambda part: len(parts[part]))
    return [pin for part, members in parts.items() if part != main_part
            for pin in members if pin not in drivers]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--out", required=True, help="file for the names of the parted nets")
    args = parser.parse_args()
    try:
        nets, parted = parted_nets(args.spef)
    except (OSError, ValueError) as error:
        print(f"spef_parted: FAIL, cannot judge: {error}")
        return 2
    with open(args.out, "w") as handle:
        for name, instances in parted:
            handle.write(" ".join([name] + instances) + "\n")
    print(f"spef_parted: {len(parted)} of {nets} nets with pins apart in the RC network"
          + (": " + ", ".join(name for name, _ in parted[:10]) if parted else ""))
    return 1 if parted else 0


if __name__ == "__main__":
    sys.exit(main())
