#!/usr/bin/env python3
"""Write the tile's IR feed points: where the top's M7 straps cross the tile's M6 supply straps."""
import argparse
import re
import sys


def m6_straps(def_path):
    straps = {"VDD": [], "VSS": []}
    net = None
    units = None
    with open(def_path) as handle:
        in_special = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            shape = re.search(r"(?:ROUTED|NEW) M6 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) \S+ \)", line)
            if shape and net in straps:
                x_start, y, x_end = (int(value) for value in shape.groups())
                straps[net].append((x_start, y, x_end))
    if units is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit("tile_sources: %s has no UNITS or no M6 straps of VDD and VSS" % def_path)
    return units, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="M7 strap pitch of the top, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, straps = m6_straps(arguments.def_path)
    pitch = arguments.pitch
    lines = ["# Written by scripts/tile_sources.py from the tile's final DEF; regenerate with make tile-sources.",
             "# The tile is fed only where the top's M7 straps, one of each net in every pitch, cross its M6 straps.",
             "[power.sources]"]
    for net, offset in (("VDD", pitch / 4), ("VSS", 3 * pitch / 4)):
        points = []
        for x_start, y, x_end in straps[net]:
            x = offset
            while x * units < x_end:
                if x * units >= x_start:
                    points.append('["M6", %.3f, %.3f]' % (x, y / units))
                x += pitch
        lines.append("%s = [%s]" % (net, ", ".join(points)))
        print("tile_sources: %s fed at %d points" % (net, len(points)))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
