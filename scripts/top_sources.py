#!/usr/bin/env python3
"""Write the top's IR feed points: the M9 straps of each net that lie under its bumps' pads."""
import argparse
import re
import sys

NETS = ("VDD", "VSS")


def fail(message):
    sys.exit("top_sources: " + message)


def read_def(def_path):
    units = die = None
    wires = {net: [] for net in NETS}
    net = None
    in_special = seen_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("SPECIALNETS"):
                in_special = seen_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if " M9 " not in line or net not in wires:
                    continue
                # A via line names its lower layer, so every M9 entry here is a strap.
                shape = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if not shape:
                    fail("%s: M9 wire of %s not understood: %s" % (def_path, net, line.strip()))
                width, x_start, y_start = (int(value) for value in shape.groups()[:3])
                x_end, y_end = (x_start if value == "*" else int(value) for value in shape.groups()[3:])
                half = width // 2
                if x_start == x_end:
                    box = (x_start - half, min(y_start, y_end), x_start + half, max(y_start, y_end))
                else:
                    box = (min(x_start, x_end), y_start - half, max(x_start, x_end), y_start + half)
                wires[net].append(box)

    if units is None or die is None or len(die) != 4 or not seen_special:
        fail("%s has no UNITS, DIEAREA or SPECIALNETS" % def_path)
    for net in NETS:
        if not wires[net]:
            fail("%s has no M9 wires of %s" % (def_path, net))
    return units, die, wires


def pad_points(box, pad):
    """Centres of strap-wide squares that tile the part of the strap under the pad."""
    left, low, right, high = (max(box[0], pad[0]), max(box[1], pad[1]), min(box[2], pad[2]), min(box[3], pad[3]))
    width = min(box[2] - box[0], box[3] - box[1])
    vertical = box[3] - box[1] >= box[2] - box[0]
    across = (right - left) if vertical else (high - low)
    along = (high - low) if vertical else (right - left)
    if across < width or along < width:
        return []
    count = along // width
    first = (low if vertical else left) + (along - count * width) // 2 + width // 2
    middle = (left + right) // 2 if vertical else (low + high) // 2
    steps = [first + index * width for index in range(count)]
    return [(middle, step) if vertical else (step, middle) for step in steps]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch, um")
    parser.add_argument("--origin", type=float, required=True, help="first bump centre from the die corner in x and y, um")
    parser.add_argument("--pad", type=float, required=True, help="side of a bump pad, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, wires = read_def(arguments.def_path)
    pitch, origin, half_pad = (round(value * units) for value in (arguments.pitch, arguments.origin, arguments.pad / 2))

    # BUMP ARRAY
    # Every bump whose pad lies wholly on the die, VDD at the first and the two nets alternating in both directions.
    columns = range(0, (die[2] - die[0] - origin - half_pad) // pitch + 1)
    rows = range(0, (die[3] - die[1] - origin - half_pad) // pitch + 1)
    points = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    for column in columns:
        for row in rows:
            net = NETS[(column + row) % 2]
            x = die[0] + origin + column * pitch
            y = die[1] + origin + row * pitch
            pad = (x - half_pad, y - half_pad, x + half_pad, y + half_pad)
            found = [point for box in wires[net] for point in pad_points(box, pad)]
            if not found:
                fail("the %s bump at (%.3f, %.3f) has no M9 strap of its net under its pad" % (net, x / units, y / units))
            points[net] += found
            bumps[net] += 1

    # OUTPUT
    lines = ["# Written by scripts/top_sources.py from the top's final DEF; regenerate with make top-sources.",
             "# Bumps on a %g um pitch from (%g, %g), VDD and VSS alternating, each fed along its net's M9 straps under a %g um pad."
             % (arguments.pitch, arguments.origin, arguments.origin, arguments.pad),
             "[power.sources]"]
    for net in NETS:
        lines.append("%s = [%s]" % (net, ", ".join('["M9", %.3f, %.3f]' % (x / units, y / units) for x, y in points[net])))
        print("top_sources: %s fed at %d points under %d bumps" % (net, len(points[net]), bumps[net]))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
