#!/usr/bin/env python3
# Netlist with one pin tied or left open

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance tied or left open")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True, help="instance name as written in the netlist, without escapes")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, help="1'b0, 1'b1, or open")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()

    # Find the instance by its plain or escaped name
    name = re.escape(args.instance)
    header = re.compile(rf"^\s+\w+\s+(\\{name}\s|{name}\s)")
    starts = [index for index, line in enumerate(lines) if header.match(line)]
    if len(starts) != 1:
        print(f"bist_fault: {len(starts)} instances named {args.instance} in {args.netlist}, expected 1")
        sys.exit(2)

    # Replace the net on the pin, within the instance's connections
    value = "" if args.value == "open" else args.value
    pin = re.compile(rf"\.{re.escape(args.pin)}\((.*?)\)(,|\);)")
    for index in range(starts[0], len(lines)):
        found = pin.search(lines[index])
        if found:
            if "{" in found.group(1):
                print(f"bist_fault: {args.instance}.{args.pin} is a bus, which this script does not change")
                sys.exit(2)
            lines[index] = lines[index][:found.start(1)] + value + lines[index][found.end(1):]
            print(f"bist_fault: {args.instance}.{args.pin} was on {found.group(1).strip()}, now "
                  f"{args.value}, in {args.out}")
            break
        if lines[index].rstrip().endswith(");"):
            print(f"bist_fault: {args.instance} has no pin {args.pin}")
            sys.exit(2)
    else:
        print(f"bist_fault: {args.netlist} ends inside {args.instance}")
        sys.exit(2)

    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
