#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
# Below this share of pins from the VCD the layout is not the netlist that was simulated
ANNOTATED_SHARE = 0.90
HALF_LIMIT = 0.62
RUNS = ["idle", "half", "full"]
SCRIPT = Path(__file__).with_name("power.tcl")
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit"]


def session(name, work, environment, entries):
    """Runs power.tcl on one level and returns {entry: figures} in mW, with the annotated pin count."""
    log = work / f"{name}.log"
    env = {**os.environ, **environment, "LAYOUT_DIR": str(work),
           "ACTIVITY": " ".join(f"{entry} {path}" for entry, path in entries)}
    with open(log, "w") as stream:
        result = subprocess.run([*OPENROAD, str(SCRIPT)], env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    annotated = [int(count) for count in re.findall(r"^Annotated (\d+) pin activities", text, re.M)]
    unannotated = [int(count) for count in re.findall(r"^unannotated\s+(\d+)", text, re.M)]
    found = {}
    for line in re.findall(r"^POWER (.*)$", text, re.M):
        words = line.split()
        found[words[0]] = {key: float(value) for key, value in zip(words[1::2], words[2::2])}
    if result.returncode != 0 or len(found) != len(entries) or not len(annotated) == len(unannotated) == len(entries):
        tail = "\n".join(text.splitlines()[-15:])
        raise RuntimeError(f"the {name} session failed (exit {result.returncode}, {len(found)} of {len(entries)} "
                           f"runs measured); log {log}\n{tail}")
    for (entry, _), count, missing in zip(entries, annotated, unannotated):
        found[entry]["annotated"] = count
        found[entry]["pins"] = count + missing
    parasitics = re.search(r"^power parasitics: (\w+)", text, re.M).group(1)
    instances = int(re.search(r"^power instances: (\d+)", text, re.M).group(1))
    return found, parasitics, instances


def parasitics_of(def_file, spef):
    if spef and Path(spef).is_file():
        return {"PARASITICS": "spef", "SPEF": spef}
    text = Path(def_file).read_text(errors="replace")
    routed = re.search(r"^\s*\+ ROUTED ", text, re.M) is not None
    return {"PARASITICS": "extracted" if routed else "placement"}


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle, half and full runs, at TT.")
    parser.add_argument("--activity", required=True, help="activity.json of the activity run")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-lib", required=True, help="the tile's typical view, for the top")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--idle-limit-pct", type=float, default=100 * IDLE_LIMIT, help="idle power, in percent of full load")
    parser.add_argument("--half-limit-pct", type=float, default=100 * HALF_LIMIT, help="half load, in percent of full load")
    parser.add_argument("--idle-limit-mw", type=float, help="idle power of the cells of both levels, in mW")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        record = json.loads(Path(options.activity).read_text())
        tiles = record["tiles"]
        if sorted(record["runs"]) != sorted(RUNS):
            raise ValueError(f"the activity has runs {sorted(record['runs'])}, not {RUNS}")
        for path in (options.tile_def, options.top_def, options.tile_lef, options.tile_lib):
            if not Path(path).is_file():
                raise OSError(f"{path} does not exist")
        common = {"PLATFORM_DIR": options.platform}

        # TILE
        entries = [(f"{run}/{index}", record["runs"][run]["files"][tile]) for run in RUNS for index, tile in enumerate(tiles)]
        tile, tile_parasitics, tile_cells = session("pdec_tile", work, {
            **common, **parasitics_of(options.tile_def, options.tile_spef), "DEF": options.tile_def,
            "SDC": "constraints/pdec_tile.sdc", "SCOPE": "pdec_tile"}, entries)

        # TOP
        entries = [(run, record["runs"][run]["files"]["pdec_top"]) for run in RUNS]
        top, top_parasitics, top_cells = session("pdec_top", work, {
            **common, **parasitics_of(options.top_def, options.top_spef), "DEF": options.top_def,
            "SDC": "constraints/pdec_top.sdc", "SCOPE": "pdec_top", "TILE_LEF": options.tile_lef,
            "TILE_LIB": options.tile_lib}, entries)
    except (OSError, KeyError, ValueError, RuntimeError, AttributeError) as error:
        print(f"FAIL power: cannot measure ({type(error).__name__}: {error})")
        return 1

    # STANDARD CELLS
    # The SRAMs and the tile views count as macros, so the cells are the rest.
    print(f"power: tile {options.tile_def} with {tile_parasitics} parasitics, top {options.top_def} with "
          f"{top_parasitics} parasitics, typical corner")
    cells = {}
    failed = 0
    for run in RUNS:
        top_cells_mw = top[run]["total_mw"] - top[run]["macro_mw"] - top[run]["pad_mw"]
        tile_mw = [tile[f"{run}/{index}"]["total_mw"] for index in range(len(tiles))]
        cells[run] = top_cells_mw + sum(tile_mw)
        shares = {"top": top[run]["annotated"] / top[run]["pins"],
                  "tile": min(tile[f"{run}/{index}"]["annotated"] / tile[f"{run}/{index}"]["pins"] for index in range(len(tiles)))}
        print(f"power {run}: {cells[run]:.3f} mW of cells, top {top_cells_mw:.3f} mW, tiles "
              f"{' '.join(f'{value:.3f}' for value in tile_mw)} mW; SRAMs and tile views {top[run]['macro_mw']:.3f} mW "
              f"left out; pins from the VCD {100 * shares['top']:.1f}% at the top, at least {100 * shares['tile']:.1f}% in a tile")
        for level, share in shares.items():
            if share < ANNOTATED_SHARE:
                failed += 1
                print(f"FAIL power {run}: {100 * share:.1f}% of the {level}'s pins from the VCD, under "
                      f"{100 * ANNOTATED_SHARE:.0f}%, so the DEF is not the simulated netlist")
    (work / "power.json").write_text(json.dumps({"tile": tile, "top": top, "cells_mw": cells,
                                                 "parasitics": {"tile": tile_parasitics, "top": top_parasitics}},
                                                indent=1) + "\n")

    # RATIOS
    full = cells["full"]
    for run, limit in (("idle", options.idle_limit_pct / 100), ("half", options.half_limit_pct / 100)):
        ratio = cells[run] / full if full > 0 else float("inf")
        good = ratio <= limit
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} power {run}: {100 * ratio:.1f}% of full load "
              f"({cells[run]:.3f} of {full:.3f} mW, limit {100 * limit:g}%)")
    if options.idle_limit_mw is not None:
        good = cells["idle"] <= options.idle_limit_mw
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} power idle: {cells['idle']:.3f} mW of cells (limit {options.idle_limit_mw:g} mW)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
