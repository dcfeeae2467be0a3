#!/usr/bin/env python3
"""Draw where an ECO put its cells on the routed top, as a PNG, from the start and final DEFs."""
import argparse
import re
import sys
from pathlib import Path

from design_files import KIT_LEFS, PHYSICAL, InputError, read_lefs
from eco_patch import component_places
from ir_map import write_png

BACKGROUND = (255, 255, 255)
MACRO = (196, 214, 235)
CELL = (200, 200, 200)
ADDED = (214, 39, 40)
REMOVED = (31, 119, 180)


def masters_of(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS")
    return {match.group(1).replace("\\", ""): match.group(2)
            for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=500, help="pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        macros = read_lefs(KIT_LEFS + [Path(lef) for lef in args.lef])
        start_masters, final_masters = masters_of(args.start), masters_of(args.final)
        start_places = {name.replace("\\", ""): xy for name, xy in component_places(args.start).items()}
        final_places = {name.replace("\\", ""): xy for name, xy in component_places(args.final).items()}
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        Path(args.final).read_text(), re.M)
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(args.final).read_text(), re.M).group(1))
    except (InputError, AttributeError, OSError) as error:
        print(f"FAIL eco picture: {error}")
        return 1
    x0, y0, x1, y1 = map(int, die.groups())
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = [[BACKGROUND] * args.width for _ in range(height)]

    def fill(x, y, width, height_um, colour, least=1):
        left = int((x - x0) * scale)
        top = int((y1 - y - height_um) * scale)
        columns = max(least, int(round(width * scale)))
        rows = max(least, int(round(height_um * scale)))
        for row in range(max(0, top), min(len(pixels), top + rows)):
            for column in range(max(0, left), min(args.width, left + columns)):
                pixels[row][column] = colour

    def size(master):
        width, height_um = macros[master]["size"]
        return width * units, height_um * units

    added = [name for name in final_masters if name not in start_masters and not PHYSICAL.match(final_masters[name])]
    removed = [name for name in start_masters if name not in final_masters and not PHYSICAL.match(start_masters[name])]
    for name, master in final_masters.items():
        if PHYSICAL.match(master) or name in added or name not in final_places:
            continue
        colour = MACRO if macros.get(master, {}).get("class", "").startswith("BLOCK") else CELL
        fill(*final_places[name], *size(master), colour)
    for name in removed:
        fill(*start_places[name], *size(start_masters[name]), REMOVED, least=4)
    for name in added:
        fill(*final_places[name], *size(final_masters[name]), ADDED, least=4)
    write_png(args.out, pixels)
    print(f"eco picture: {len(added)} cells added (red) and {len(removed)} removed (blue), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
