import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of the reference under which an x of the RTL may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

# Cells without function that layout adds
IGNORED_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]


def strip_outputs(text, top, ports):
    """The netlist with these outputs of the top module turned into inner wires."""
    head = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"eq_job: module {top} not found in the netlist")
    kept = [name.strip() for name in head[1].split(",") if name.strip() and name.strip() not in ports]
    body_start, body_end = head.end(), text.index("endmodule", head.end())
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"\boutput\b(\s*(?:\[[^\]]*\])?\s*){re.escape(port)}\s*;", rf"wire\1{port};", body)
        if count != 1:
            sys.exit(f"eq_job: output {port} not declared once in {top}")
    return text[:head.start()] + f"module {top} ({', '.join(kept)});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Prove a gate netlist of one level equal to its RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--hints", help="the synthesis run's hints folder")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--scan", action="store_true", help="scan_en and test_mode held at 0, scan_out compared on neither side")
    parser.add_argument("--wall", type=int, default=1800, help="seconds")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    root = Path.cwd()
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libs = [str(Path(os.path.realpath(lib))) for lib in args.libs.split()]

    # REFERENCE
    reference = ["gatesyn", "ref", "--top", args.top, "--threads", "4", "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "ref.found")]
    for lib in libs:
        reference += ["--lib", lib]
    for box in args.black_box:
        reference += ["--blackbox", box]
    if args.scan:
        reference += ["--remove-port", "scan_out"]
    subprocess.run(reference + [str(root / source) for source in args.sources], check=True)
    findings = {line.split()[0] for line in (inputs / "ref.found").read_text().splitlines() if line.strip()}

    # CANDIDATE
    netlist = Path(args.netlist).read_text()
    if args.scan:
        netlist = strip_outputs(netlist, args.top, ["scan_out"])
    (inputs / "net.v").write_text(netlist)
    if args.hints:
        shutil.copytree(args.hints, inputs / "hints")

    # JOB
    boxes = "in/ref.v.boxes"
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in libs)}]",
        "mode: replace",
        f"golden_x: {'dont_care' if findings & LOOSE_FINDINGS else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in args.clocks)}]",
        f"ignored_cells: [{', '.join(repr(cell) for cell in IGNORED_CELLS)}]",
        f"budget_wall_s: {args.wall}",
        "threads: 4",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    if args.scan:
        lines.append("constants: {scan_en: 0, test_mode: 0}")
    if args.hints:
        lines.append("hints: ['in/hints']")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    # RUN
    # Only exit 0 is a proof; 2 is no answer, which a real difference can also end in.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, f"refused or failed ({result.returncode})")
    print(f"eqcheck {args.top}: {verdict}; job and log in {work}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
