#!/usr/bin/env python3
import argparse
import sys

from design_files import KIT_LEFS, PHYSICAL, InputError, area, read_def, read_lefs


def core_box(design, macros):
    """The rows' bounding box in microns; the top's rows are cut around its macros."""
    if not design["rows"]:
        raise InputError("the DEF has no rows")
    units = design["units"]
    site_height = {}
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in site_height:
            site_height[site] = row_height(macros, site)
        boxes.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 0) + site_height[site] * units))
    return [min(box[0] for box in boxes) / units, min(box[1] for box in boxes) / units,
            max(box[2] for box in boxes) / units, max(box[3] for box in boxes) / units]


def row_height(macros, site):
    # The ASAP7 site is 0.27 um tall, as every cell of one row height is.
    heights = {round(macro["size"][1], 3) for macro in macros.values() if macro["class"] == "CORE"}
    if not heights:
        raise InputError(f"no cell gives the height of site {site}")
    return min(heights)


def main():
    parser = argparse.ArgumentParser(description="Cells and macros over the core of each level's DEF.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=DEF, once a level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the level's own macros")
    options = parser.parse_args()

    failed = 0
    try:
        macros = read_lefs([*KIT_LEFS, *options.lef])
        for entry in options.defs:
            level, path = entry.split("=", 1)
            design = read_def(path)
            missing = sorted({master for master, _ in design["components"].values()} - macros.keys())
            if missing:
                raise InputError(f"no LEF for {missing[:4]}")
            unplaced = [name for name, (_, status) in design["components"].items() if status == "UNPLACED"]
            x1, y1, x2, y2 = core_box(design, macros)
            core = (x2 - x1) * (y2 - y1)
            cells = taps = blocks = 0.0
            count = 0
            for master, _ in design["components"].values():
                kind = macros[master]["class"]
                if kind.startswith("BLOCK"):
                    blocks += area(macros, master)
                elif kind == "CORE WELLTAP":
                    taps += area(macros, master)
                elif kind.startswith("CORE") and kind != "CORE SPACER" and not PHYSICAL.match(master):
                    cells += area(macros, master)
                    count += 1
            share = 100.0 * (cells + taps + blocks) / core
            good = not unplaced and 0 < share <= 100.0
            failed += not good
            print(f"{'PASS' if good else 'FAIL'} utilization {level}: {share:.1f}% of the {x2 - x1:.2f} x {y2 - y1:.2f} um core "
                  f"({count} cells {cells:.1f} um2, taps {taps:.1f} um2, macros {blocks:.1f} um2, "
                  f"{len(unplaced)} unplaced) in {path}")
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"FAIL utilization: cannot measure ({type(error).__name__}: {error})")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
