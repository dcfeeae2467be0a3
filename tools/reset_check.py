import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Held at their functional values, as sign-off holds the inserted scan logic
HELD = {"scan_en": 0, "test_mode": 0}

# A chain ends on a data flop, which needs no reset
UNCHECKED = {"scan_out"}

CLOCK_GATE_MODEL = """
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

HARNESS = """`timescale 1ns/1ps
module reset_check;
{declarations}

  // CLOCKS
{clocks}

  {top} dut (
{connections}
  );

  // RESETS HELD, EVERY OTHER INPUT UNKNOWN
  integer unknown_bits;
  initial begin
{start}
    #{hold_ns};
    // Resets and inputs change at a falling edge, clear of the registers' edge
    @(negedge {main_clock});
    unknown_bits = 0;
{checks}
    if (unknown_bits != 0) $error("RESET CHECK FAIL: %0d output bits unknown as the resets end", unknown_bits);

    // IDLE AFTER THE RESETS
{release}
    repeat ({idle_cycles}) @(posedge {main_clock});
    #0.1;
    unknown_bits = 0;
{checks}
    if (unknown_bits != 0) $error("RESET CHECK FAIL: %0d output bits unknown after {idle_cycles} idle cycles", unknown_bits);
    else $display("RESET CHECK PASS");
    $finish;
  end
endmodule
"""


def cell_models(work, libs, netlist=None):
    """Models of the kit cells from their Liberty, of the clock gate, which that leaves out,
    and empty ones for the netlist's tap, filler and decap cells."""
    models = work / "cells.v"
    command = ["gatesyn", "models", "-o", str(models)]
    for lib in libs.split():
        command += ["--lib", lib]
    subprocess.run(command, check=True, capture_output=True)
    physical = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", Path(netlist).read_text(), re.M))) if netlist else []
    (work / "clock_gate.v").write_text(CLOCK_GATE_MODEL + "".join(f"module {name} ();\nendmodule\n" for name in physical))
    return [models, work / "clock_gate.v"]


def ports_of(top, sources, work):
    """{name: (direction, width, offset)} of the top module, as gatesyn reads it."""
    listing = work / "ports.json"
    subprocess.run(["gatesyn", "ports", "--top", top, "-o", str(listing), *map(str, sources)], check=True, capture_output=True)
    module = json.loads(listing.read_text())["modules"][top]
    found = {}
    for name, port in module["ports"].items():
        found[name] = (port["direction"], len(port["bits"]), port.get("offset", 0))
    return found


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of one level in poppy.")
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="a gate netlist in place of the RTL")
    parser.add_argument("--libs", required=True, help="Liberty files of the kit cells, separated by blanks")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--hold-ns", type=float, default=60.0, help="how long every reset is held")
    parser.add_argument("--idle-cycles", type=int, default=32)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # SOURCES
    sources = [Path(name) for name in design["files"]]
    ports = ports_of(top, sources, work)
    sources = cell_models(work, args.libs, args.netlist) + ([Path(args.netlist)] if args.netlist else sources)
    sources += [Path(name) for name in args.model]

    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]] + [entry for entry in design.get("more_resets") or [] if "port" in entry]
    active = {reset["port"]: 0 if reset["active"] == "low" else 1 for reset in resets}
    missing = [name for name in [*clocks, *active] if name not in ports]
    if missing:
        sys.exit(f"reset_check: {', '.join(missing)} not among the ports of {top}")

    # HARNESS
    declarations, clock_lines, connections, start, release, checks = [], [], [], [], [], []
    for index, (name, period) in enumerate(clocks.items()):
        # Unlike phases keep the clocks apart, as in the bench
        phase = 0.37 * index
        clock_lines.append(f"  initial begin\n    {name} = 1'b0;\n    #{phase + period / 2:.3f};\n"
                           f"    forever #{period / 2:.3f} {name} = ~{name};\n  end")
    for name, (direction, width, offset) in ports.items():
        vector = f"[{offset + width - 1}:{offset}] " if width > 1 else ""
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction != "input":
            if name not in UNCHECKED:
                checks.append(f"    if ($isunknown({name})) begin\n      $display(\"unknown: {name} = %b\", {name});\n"
                              f"      unknown_bits += $countbits({name}, 1'bx, 1'bz);\n    end")
        elif name in active:
            start.append(f"    {name} = 1'b{active[name]};")
            release.append(f"    {name} = 1'b{1 - active[name]};")
        elif name in HELD:
            start.append(f"    {name} = 1'b{HELD[name]};")
        elif name not in clocks:
            start.append(f"    {name} = 'x;")
            release.append(f"    {name} = '0;")
    harness = HARNESS.format(declarations="\n".join(declarations), clocks="\n".join(clock_lines), top=top,
                             connections=",\n".join(connections), start="\n".join(start), release="\n".join(release),
                             checks="\n".join(checks), hold_ns=args.hold_ns, idle_cycles=args.idle_cycles,
                             main_clock=next(iter(clocks)))
    (work / "reset_check.sv").write_text(harness)
    (work / "files.f").write_text("\n".join(str(Path(os.path.abspath(source))) for source in sources + [work / "reset_check.sv"]) + "\n")

    # RUN
    # poppy exits 1 on $error; a run that ends without the pass line fails too.
    result = subprocess.run(["poppy", "sim", "-f", str(work / "files.f"), "--top", "reset_check", "--threads", "4",
                             "-nospecify"], capture_output=True, text=True)
    (work / "poppy.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if "unknown" in line or "RESET CHECK" in line]
    print("\n".join(lines[-40:]))
    if result.returncode != 0 or "RESET CHECK PASS" not in result.stdout:
        sys.exit(f"reset check of {top} failed (exit {result.returncode}); log in {work / 'poppy.log'}")


if __name__ == "__main__":
    main()
