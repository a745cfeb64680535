#!/usr/bin/env python3
# Static IR drop map from a sign-off voltage table

import argparse
import csv
import struct
import sys
import zlib


def read_nodes(path):
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"ir_map: {path} has no column {field!r}")
        for row in reader:
            try:
                nodes.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                sys.exit(f"ir_map: unreadable row in {path}: {row}")
    if not nodes:
        sys.exit(f"ir_map: no nodes in {path}")
    return nodes


def colour(fraction):
    # Blue through green and yellow to red as the drop grows
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 80)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off run's ir folder")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--scale", type=float, default=0.0,
                        help="drop in percent shown as red; default the worst drop")
    args = parser.parse_args()

    nodes = read_nodes(args.voltages)
    print(f"ir_map: {len(nodes)} nodes from {args.voltages}")
    drops = [(x, y, 100.0 * (v if args.ground else args.supply - v) / args.supply) for x, y, v in nodes]
    worst = max(drops, key=lambda node: node[2])
    scale = args.scale if args.scale > 0 else max(worst[2], 1e-6)
    x_low = min(node[0] for node in drops)
    x_high = max(node[0] for node in drops)
    y_low = min(node[1] for node in drops)
    y_high = max(node[1] for node in drops)
    width = args.width
    height = max(1, int(width * (y_high - y_low) / max(x_high - x_low, 1e-6)))

    # Keep the worst drop of each pixel; pixels without a node stay white
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = min(width - 1, int((x - x_low) / max(x_high - x_low, 1e-6) * (width - 1)))
        row = min(height - 1, int((y_high - y) / max(y_high - y_low, 1e-6) * (height - 1)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    pixels = [[(255, 255, 255) if drop is None else colour(min(1.0, max(0.0, drop / scale)))
               for drop in row] for row in grid]
    write_png(args.output, width, height, pixels)
    print(f"ir_map: worst drop {worst[2]:.3f}% at ({worst[0]:.1f}, {worst[1]:.1f}) um, red at {scale:.3f}%")
    print(f"ir_map: wrote {args.output}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
