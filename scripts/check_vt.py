#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from design_files import KIT_LEFS, PHYSICAL, InputError, kit_cells, read_def, read_lefs, read_verilog, vt_of

LIMIT_PCT = 25.0


def cells_of(level, path, macros):
    if path.endswith(".def"):
        components = read_def(path)["components"]
        missing = sorted({master for master, _ in components.values()} - macros.keys())
        if missing:
            raise InputError(f"no LEF for {missing[:4]}")
        return {name: master for name, (master, _) in components.items()
                if macros[master]["class"].startswith("CORE") and not PHYSICAL.match(master)}
    modules = read_verilog(path)
    if level not in modules:
        raise InputError(f"{path} holds no module {level}")
    return kit_cells(modules[level], macros)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in each level's netlist.")
    parser.add_argument("--level", action="append", required=True, help="LEVEL=NETLIST or LEVEL=DEF, once a level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the level's own macros")
    options = parser.parse_args()

    failed = 0
    try:
        macros = read_lefs([*KIT_LEFS, *options.lef])
        levels = [entry.split("=", 1) for entry in options.level]
        for level, path in levels:
            masters = cells_of(level, path, macros)
            shares = Counter(vt_of(master) for master in masters.values())
            if not masters or None in shares:
                raise InputError(f"{level}: {len(masters)} cells, {shares[None]} of no known Vt")
            share = 100.0 * shares["SLVT"] / len(masters)
            good = share <= LIMIT_PCT
            failed += not good
            print(f"{'PASS' if good else 'FAIL'} vt {level}: {share:.1f}% SLVT of {len(masters)} cells "
                  f"({shares['SLVT']} SLVT, {shares['LVT']} LVT, {shares['RVT']} RVT; limit {LIMIT_PCT:.0f}%) in {path}")
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL vt: cannot count ({type(error).__name__}: {error})")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
