#!/usr/bin/env python3
"""List the nets of a SPEF file whose pins do not lie on one connected RC network.

Sign-off's parasitics check fails a net whose extracted network leaves a pin
apart ("no or partial parasitics"), and the flat timing and clock tree
checks refuse its driver. The top's ECO runs this on its own extraction
(flow/common/eco_tie_mend.tcl) and writes the names, one a line, to the
output file. Exit status 0 when every net is whole, 1 when some net is
parted, 2 when the file cannot be read or a line cannot be parsed.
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
                nets += 1
                continue
            if section != "net":
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                mode = words[0]
            elif words[0] == "*END":
                if not whole(pins, edges):
                    parted.append(names.get(net, net))
                section = None
            elif mode == "*CONN":
                if words[0] not in ("*I", "*P") or len(words) < 3:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                pins.append(words[1])
            elif mode == "*RES":
                if len(words) < 4:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                edges.append((words[1], words[2]))
    if section == "net":
        raise ValueError(f"{path}: the last net has no *END")
    if nets == 0:
        raise ValueError(f"{path}: no *D_NET")
    return nets, parted


def whole(pins, edges):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[root(a)] = root(b)
    return len({root(pin) for pin in pins}) <= 1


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
        for name in parted:
            handle.write(name + "\n")
    print(f"spef_parted: {len(parted)} of {nets} nets with pins apart in the RC network"
          + (": " + ", ".join(parted[:10]) if parted else ""))
    return 1 if parted else 0


if __name__ == "__main__":
    sys.exit(main())
