#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from design_files import SRAM_MASTER, TILE_MASTER, TILE_COUNT, InputError, read_verilog
from vcd_window import split_window

RUNS = ["idle", "half", "full"]
HARNESS = Path(__file__).with_name("activity_tb.sv")
SCOPE = ("activity_tb", "bench", "dut")
VERILATOR_OPTIONS = ["--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                     "-j", "4", "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]


def passed(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "ACTIVITY "))]
    failed = any("BENCH FAIL" in line or line.lstrip().startswith(("%Error", "ERROR", "Error")) for line in lines)
    return bool(lines) and lines[-1].strip() == "BENCH PASS" and not failed


def figures(text, prefix):
    return {name: int(value) for name, value in re.findall(rf"^{prefix} (\w+) (-?\d+)$", text, re.M)}


def main():
    parser = argparse.ArgumentParser(description="Runs the idle, half and full runs of the bench on the netlists "
                                                 "and writes the activity of each level over the traffic window.")
    parser.add_argument("--design", required=True, help="designs/pdec_top.json")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--tile", required=True, help="netlist of the tile")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--keep", action="store_true", help="keep every run's whole VCD, not only the idle one")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(options.design).read_text())
        period_ns = design["clocks"][0]["period_ns"]
        top = read_verilog(options.top).get("pdec_top")
        tile_modules = read_verilog(options.tile)
        if top is None or TILE_MASTER not in tile_modules:
            raise InputError("the netlists must hold pdec_top and pdec_tile")
        tiles = sorted(name for name, (master, _) in top["cells"].items() if master == TILE_MASTER)
        srams = sorted(name for name, (master, _) in top["cells"].items() if master == SRAM_MASTER)
        if len(tiles) != TILE_COUNT or len(srams) != TILE_COUNT:
            raise InputError(f"{len(tiles)} tiles and {len(srams)} SRAMs in the top, {TILE_COUNT} of each wanted")
        enables = {sram: top["cells"][sram][1]["ce_in"][0] for sram in srams}
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"FAIL activity: {type(error).__name__}: {error}")
        return 1

    # BUILD
    # The models are left out of the trace, and each cell pin later takes the variable of its net.
    sources = [*options.model, options.top, options.tile, *design["bench"]["files"], str(HARNESS)]
    (work / "files.f").write_text("".join(os.path.abspath(source) + "\n" for source in sources))
    (work / "trace.vlt").write_text("`verilator_config\n" + "".join(
        f'tracing_off -file "{os.path.abspath(model)}"\n' for model in options.model))
    started = time.monotonic()
    build = ["verilator", *VERILATOR_OPTIONS, "--top-module", "activity_tb", "-Mdir", str(work / "obj"), "-o", "bench",
             str(work / "trace.vlt"), "-f", str(work / "files.f")]
    result = subprocess.run(build, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:10]))
        print(f"FAIL activity: the bench does not build on the netlists; log in {work / 'build.log'}")
        return 1
    print(f"activity: built in {time.monotonic() - started:.0f} s")

    # RUNS
    record = {"period_ns": period_ns, "top_netlist": os.path.abspath(options.top), "tiles": tiles,
              "sram_enables": enables, "runs": {}}
    failures = []
    for run in RUNS:
        whole = work / f"{run}.whole.vcd"
        command = [str(work / "obj" / "bench"), f"+test={run}", f"+period_ns={period_ns:g}", f"+activity={whole}"]
        if run == "idle":
            command.append("+activity_whole")
        started = time.monotonic()
        result = subprocess.run(command, capture_output=True, text=True)
        seconds = time.monotonic() - started
        (work / f"{run}.log").write_text(result.stdout + result.stderr)
        window = figures(result.stdout, "ACTIVITY")
        printed = figures(result.stdout, "FIGURE")
        if result.returncode != 0 or not passed(result.stdout):
            failures.append(f"{run}: the bench fails on the netlists (log {work / f'{run}.log'})")
            continue
        if "window_start_ns" not in window or "window_end_ns" not in window:
            failures.append(f"{run}: no traffic window was seen")
            continue
        start, end = window["window_start_ns"], window["window_end_ns"]
        if "load_start_ns" in printed and (printed["load_start_ns"], printed["load_end_ns"]) != (start, end):
            failures.append(f"{run}: window {start} to {end} ns, but the bench prints "
                            f"{printed['load_start_ns']} to {printed['load_end_ns']} ns")
            continue

        # WINDOW
        # Each tile goes into a file of its own, rooted at pdec_tile, and the top keeps the tiles' pins alone
        folder = work / run
        folder.mkdir(exist_ok=True)
        outputs = {folder / "pdec_top.vcd.gz": (SCOPE, "pdec_top", top)}
        for index, tile in enumerate(tiles):
            outputs[folder / f"tile{index}.vcd.gz"] = ((*SCOPE, tile), "pdec_tile", tile_modules[TILE_MASTER])
        try:
            counts = split_window(whole, outputs, start, end)
        except (ValueError, OSError) as error:
            failures.append(f"{run}: {error}")
            continue
        uncarried = {path.name: count[2] for path, count in counts.items() if count[1] == 0 or count[2] > count[1] * 0.01}
        if uncarried:
            failures.append(f"{run}: pins without a variable in the VCD: {uncarried}")
            continue
        if run != "idle" and not options.keep:
            whole.unlink()
        record["runs"][run] = {"window_start_ns": start, "window_end_ns": end,
                               "run_end_ns": window.get("run_end_ns"), "seconds": round(seconds, 1),
                               "whole": str(whole) if whole.exists() else None,
                               "files": {"pdec_top": str(folder / "pdec_top.vcd.gz"),
                                         **{tile: str(folder / f"tile{index}.vcd.gz") for index, tile in enumerate(tiles)}},
                               "changes": {path.name: count[0] for path, count in counts.items()},
                               "pins": {path.name: count[1] for path, count in counts.items()},
                               "missing": {path.name: count[2] for path, count in counts.items()}}
        changes = sum(count[0] for count in counts.values())
        missing = sum(count[2] for count in counts.values())
        source = "as the bench prints it" if "load_start_ns" in printed else "from the first beat"
        print(f"activity {run}: bench passed in {seconds:.0f} s, window {start} to {end} ns ({source}), "
              f"{changes} value changes, {counts[folder / 'pdec_top.vcd.gz'][0]} of them at the top, "
              f"{missing} pins without a variable")

    (work / "activity.json").write_text(json.dumps(record, indent=1) + "\n")
    for failure in failures:
        print(f"FAIL activity {failure}")
    if failures or len(record["runs"]) != len(RUNS):
        return 1
    print(f"PASS activity: {len(RUNS)} runs on the netlists, windows and files in {work / 'activity.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
