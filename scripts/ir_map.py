#!/usr/bin/env python3
"""Draw the static IR drop of one level as a PNG, from sign-off's voltage files."""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path


def read_voltages(path):
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"{path}: no voltage in the file")
    return points


# COLOURS
# White for no drop through yellow and red to dark red at the scale's top.
STOPS = [(0.0, (255, 255, 255)), (0.35, (255, 230, 80)), (0.7, (230, 60, 30)), (1.0, (110, 0, 0))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def drop_grid(points, supply, ground, bin_um, width_um, height_um):
    columns = int(width_um / bin_um) + 1
    rows = int(height_um / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, volts in points:
        drop = volts if ground else supply - volts
        column = min(int(x / bin_um), columns - 1)
        row = min(int(y / bin_um), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder of the level")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis, in V")
    parser.add_argument("--bin", type=float, default=1.0, help="map resolution, in um")
    parser.add_argument("--pixel", type=int, default=2, help="pixels per bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # RAILS
    rails = {}
    for net, ground in (("VDD", False), ("VSS", True)):
        path = Path(args.ir) / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"{path} is missing")
        rails[net] = (read_voltages(path), ground)
    width_um = max(x for points, _ in rails.values() for x, _, _ in points)
    height_um = max(y for points, _ in rails.values() for _, y, _ in points)

    # MAPS
    # VDD on the left and VSS on the right, north up, with a gap between them.
    # The colour scale tops out at the worst drop of either rail, rounded up to 0.5 mV.
    maps = []
    worst = 0.0
    for net, (points, ground) in rails.items():
        grid = drop_grid(points, args.supply, ground, args.bin, width_um, height_um)
        rail_worst = max(value for line in grid for value in line if value is not None)
        print(f"ir map {net}: worst {1000 * rail_worst:.2f} mV, {100 * rail_worst / args.supply:.2f}% of {args.supply} V")
        worst = max(worst, rail_worst)
        maps.append(grid)
    scale = math.ceil(2000 * worst) / 2
    print(f"ir map: colour scale from 0 to {scale:.1f} mV")
    gap = [(200, 200, 200)] * (4 * args.pixel)
    pixels = []
    for row in reversed(range(len(maps[0]))):
        line = []
        for index, grid in enumerate(maps):
            if index:
                line += gap
            for value in grid[row]:
                rgb = (235, 235, 235) if value is None else colour(1000 * value / scale)
                line += [rgb] * args.pixel
        pixels += [line] * args.pixel

    # SCALE
    # A bar under the maps runs from no drop on the left to the scale's top on the right.
    width = len(pixels[0])
    pixels += [[(255, 255, 255)] * width] * (3 * args.pixel)
    bar = [colour(column / (width - 1)) for column in range(width)]
    pixels += [bar] * (6 * args.pixel)
    write_png(args.out, pixels)
    print(f"ir map: {args.out}, {width} x {len(pixels)} pixels")


if __name__ == "__main__":
    main()
