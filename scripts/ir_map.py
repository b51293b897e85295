#!/usr/bin/env python3
"""Static IR drop map of one rail from the sign-off command's ir report (RAIL.voltage.csv).

Writes a PNG in which each bin of the die is coloured by the worst drop of the instance pins in it (blue
none, through green and yellow, to red at the scale's top), and prints the worst point and the worst drop
in each tile of a coarse grid. The drop of a VDD pin is the supply less its voltage, that of a VSS pin its
voltage. Any line that does not parse stops the script.
"""

import argparse
import csv
import math
import re
import struct
import sys
import zlib


def png(path, width, height, pixels):
    """Pixels: rows of (r, g, b) tuples, top row first."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def colour(fraction):
    """0 blue, 0.33 green, 0.67 yellow, 1 red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.67, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="RAIL.voltage.csv from the sign-off command's ir folder")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True, help="um")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size of the picture (um)")
    parser.add_argument("--tiles", type=int, nargs=2, default=(4, 4), metavar=("X", "Y"))
    parser.add_argument("--scale", type=float, help="drop at the top of the colour scale (% of supply)")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--block", default="", help="regular expression of block instances, which the "
                        "report lists and the picture marks with a square of 9 bins a side")
    args = parser.parse_args()

    points = []
    with open(args.csv) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {args.csv}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: {args.csv}:{number}: cannot parse {row}")
            drop = args.supply - volts if args.rail == "VDD" else volts
            points.append((x, y, 100.0 * drop / args.supply, row[0]))
    if not points:
        sys.exit(f"ir_map: {args.csv}: no points")

    width, height = args.die
    worst = max(points, key=lambda point: point[2])
    print(f"{args.rail}: {len(points)} pins, worst drop {worst[2]:.2f}% "
          f"({worst[2] * args.supply * 10:.2f} mV) at ({worst[0]:.1f}, {worst[1]:.1f}) um, {worst[3]}")

    if args.block:
        pattern = re.compile(args.block)
        for x, y, drop, name in sorted((p for p in points if pattern.fullmatch(p[3])), key=lambda p: p[3]):
            print(f"block {name}: {drop:.2f}% at its supply pin ({x:.1f}, {y:.1f}) um")

    tiles_x, tiles_y = args.tiles
    tiles = [[None] * tiles_x for _ in range(tiles_y)]
    for x, y, drop, _ in points:
        tx = min(int(x / width * tiles_x), tiles_x - 1)
        ty = min(int(y / height * tiles_y), tiles_y - 1)
        if tiles[ty][tx] is None or drop > tiles[ty][tx]:
            tiles[ty][tx] = drop
    print(f"worst drop (%) by tile of {width / tiles_x:.1f} x {height / tiles_y:.1f} um, north row first:")
    for ty in reversed(range(tiles_y)):
        print("  " + " ".join("   -  " if value is None else f"{value:6.2f}" for value in tiles[ty]))

    if args.png:
        scale = args.scale if args.scale else worst[2]
        columns = math.ceil(width / args.bin)
        rows = math.ceil(height / args.bin)
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop, _ in points:
            cx = min(int(x / args.bin), columns - 1)
            cy = min(int(y / args.bin), rows - 1)
            if grid[cy][cx] is None or drop > grid[cy][cx]:
                grid[cy][cx] = drop
        if args.block:
            for x, y, drop, name in points:
                if pattern.fullmatch(name):
                    cx, cy = int(x / args.bin), int(y / args.bin)
                    for my in range(max(cy - 4, 0), min(cy + 5, rows)):
                        for mx in range(max(cx - 4, 0), min(cx + 5, columns)):
                            grid[my][mx] = drop
        pixels = [[(255, 255, 255) if value is None else colour(value / scale) for value in grid[cy]]
                  for cy in reversed(range(rows))]
        png(args.png, columns, rows, pixels)
        print(f"picture {args.png}: {columns} x {rows} bins of {args.bin} um, red at {scale:.2f}%")


if __name__ == "__main__":
    main()
