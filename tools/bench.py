import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from reset_check import cell_models


def printed(text):
    """What the bench printed, without the simulator's own report after $finish."""
    return [line for line in text.splitlines() if line.strip() and not re.match(r"- (Verilator|S i m|.*: Verilog )", line)]


def passed(text):
    """A run passes as sign-off judges it: BENCH PASS last, and no failure or error before."""
    lines = printed(text)
    failed = any("BENCH FAIL" in line or line.lstrip().startswith(("%Error", "ERROR", "Error")) for line in lines)
    return bool(lines) and lines[-1].strip().endswith("BENCH PASS") and not failed


def main():
    parser = argparse.ArgumentParser(description="Run every run of a level's bench in Verilator or poppy.")
    parser.add_argument("--simulator", choices=["verilator", "poppy"], required=True)
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of the kit cells, separated by blanks")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--netlist", help="a gate netlist in place of the RTL")
    parser.add_argument("options", nargs="*", help="more options for the simulator")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    period = design["clocks"][0]["period_ns"]

    # SOURCES
    design_files = [args.netlist] if args.netlist else design["files"]
    sources = [*map(str, cell_models(work, args.libs, args.netlist)), *design_files, *args.model, *bench["files"]]
    sources = [os.path.abspath(source) for source in sources]
    (work / "files.f").write_text("\n".join(sources) + "\n")

    # BUILD
    if args.simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "--top-module", bench["top"], "-Mdir", str(work / "obj"),
                 "-o", "bench", "-f", str(work / "files.f"), *args.options]
        result = subprocess.run(build, capture_output=True, text=True)
        (work / "build.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print(result.stderr[-3000:])
            sys.exit(f"the bench does not build in {args.simulator}; log in {work / 'build.log'}")

    # RUNS
    failures = 0
    for run in bench["plusargs"]:
        words = shlex.split(run) + [f"+period_ns={period:g}"]
        if args.simulator == "verilator":
            command = [str(work / "obj" / "bench"), *words]
        else:
            command = ["poppy", "sim", "-f", str(work / "files.f"), "--top", bench["top"], "--threads", "4",
                       "--cache", str(work / "cache"), *args.options, *words]
        started = time.monotonic()
        result = subprocess.run(command, capture_output=True, text=True)
        seconds = time.monotonic() - started
        name = ",".join(word.lstrip("+") for word in shlex.split(run))
        (work / f"{name}.log").write_text(result.stdout + result.stderr)
        good = result.returncode == 0 and passed(result.stdout)
        failures += not good
        lines = printed(result.stdout) or ["(nothing printed)"]
        last = next((line for line in lines if "BENCH FAIL" in line or line.startswith("ERROR")), lines[-1])
        print(f"{'PASS' if good else 'FAIL'} {args.simulator} {name} {seconds:.1f} s: {last[:120]}")
    print(f"{len(bench['plusargs']) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
