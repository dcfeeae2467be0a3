#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

from vcd_window import trace

SCOPE = ("activity_tb", "bench", "dut")
RUN = "idle"


def level_at(changes, time):
    value = None
    for when, level in changes:
        if when > time:
            break
        value = level
    return value


def main():
    parser = argparse.ArgumentParser(description="Every SRAM's ce_in stays low from the end of reset through the idle run.")
    parser.add_argument("--activity", required=True, help="activity.json of the activity run")
    options = parser.parse_args()

    try:
        record = json.loads(Path(options.activity).read_text())
        run = record["runs"][RUN]
        whole = run["whole"]
        if not whole or not Path(whole).is_file():
            raise ValueError(f"the whole VCD of the {RUN} run is missing")
        enables = record["sram_enables"]
        wanted = [(SCOPE, "rst_n")] + [(SCOPE, net) for net in enables.values()]
        changes, unit, last = trace(whole, wanted)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL sram-idle: cannot read the {RUN} activity ({type(error).__name__}: {error})")
        return 1

    ns = 1e-9 / unit
    reset = changes[(SCOPE, "rst_n")]
    released = [time for (time, level), (_, before) in zip(reset[1:], reset) if level == "1" and before == "0"]
    run_end = run.get("run_end_ns")
    covered = run_end is not None and last >= (run_end - record["period_ns"]) * ns
    if not released or not covered:
        print(f"FAIL sram-idle: {'no end of reset' if not released else 'the VCD stops before the run ends'} "
              f"in {whole}")
        return 1
    start = released[-1]

    failed = 0
    for sram, net in enables.items():
        ce = changes[(SCOPE, net)]
        if not ce:
            print(f"FAIL sram-idle {sram}: no variable for ce_in (net {net}) in the VCD")
            failed += 1
            continue
        high = [time for time, level in ce if time > start and level != "0"]
        at_start = level_at(ce, start)
        good = at_start == "0" and not high
        failed += not good
        first = f", first at {min(high) / ns:.1f} ns" if high else ""
        print(f"{'PASS' if good else 'FAIL'} sram-idle {sram}: ce_in ({net}) {at_start} at the end of reset, "
              f"{len(high)} changes away from 0 after it{first}")
    span = (last - start) / ns
    print(f"{'PASS' if not failed else 'FAIL'} sram-idle: {len(enables) - failed} of {len(enables)} SRAM enables low for "
          f"{span:.0f} ns from the end of reset ({start / ns:.0f} ns) to the end of the {RUN} run")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
