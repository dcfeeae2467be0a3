#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_gating import CLOCK_PASS
from check_power import parasitics_of, session
from design_files import CLOCK_GATE, FLOP, KIT_LEFS, PHYSICAL, InputError, bus_pins, read_lefs, read_verilog

COLUMNS = ("internal", "switching", "leakage", "total")
# Below this a cell counts as still in the run
ACTIVE_W = 1e-12


def read_instances(path):
    """{instance: (master, [internal, switching, leakage, total] in W)} from one run's table."""
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if len(words) != 6:
            raise InputError(f"{path}: cannot read '{line}'")
        found[words[0]] = (words[1], [float(value) for value in words[2:]])
    if not found:
        raise InputError(f"{path} lists no instance")
    return found


def net_loads(module, macros):
    """{net: [(instance, pin)]} of every cell input."""
    loads = defaultdict(list)
    for instance, (master, pins) in module["cells"].items():
        directions = macros[master]["pins"]
        for pin, nets in pins.items():
            for bit, net in bus_pins(pin, nets):
                if directions.get(pin, directions.get(bit)) == "INPUT":
                    loads[net].append((instance, bit))
    return loads


def clock_branches(module, macros, loads, clocks):
    """{instance: source} of every buffer, inverter and gate of the clock networks, where the
    source is the clock port or the gate whose branch the cell is on (a gate is on its own branch)."""
    branch = {}
    pending = [(clock, f"{clock} pin") for clock in clocks]
    while pending:
        net, source = pending.pop()
        for instance, pin in loads.get(net, []):
            master, pins = module["cells"][instance]
            if instance in branch or FLOP.match(master) or master not in macros:
                continue
            if CLOCK_GATE.match(master) and pin == "CLK":
                branch[instance] = instance
                pending += [(net, instance) for net in pins.get("GCLK", [])]
            elif CLOCK_PASS.match(master):
                branch[instance] = source
                outputs = [nets for name, nets in pins.items() if macros[master]["pins"].get(name) == "OUTPUT"]
                pending += [(net, source) for nets in outputs for net in nets]
    return branch


def fanout_cone(module, macros, loads, starts):
    """Combinational cells reached from the outputs of the start flops, up to the next flops or macros."""
    cone = set()
    pending = []
    for instance in starts:
        master, pins = module["cells"][instance]
        pending += [net for name, nets in pins.items() if macros[master]["pins"].get(name) == "OUTPUT" for net in nets]
    while pending:
        net = pending.pop()
        for instance, _ in loads.get(net, []):
            master, pins = module["cells"][instance]
            if instance in cone or FLOP.match(master) or CLOCK_GATE.match(master) \
                    or not macros[master]["class"].startswith("CORE"):
                continue
            cone.add(instance)
            pending += [net for name, nets in pins.items() if macros[master]["pins"].get(name) == "OUTPUT" for net in nets]
    return cone


def unit_of(instance):
    """The unit of a cell that synthesis named after its register, with the tiles' slices merged."""
    if "." not in instance:
        return "unnamed logic and the layout's repair buffers"
    words = re.sub(r"^slice\[\d+\]", "slice[*]", instance).split(".")
    return ".".join(words[:2]) if words[0] == "slice[*]" else words[0]


def add(total, figures):
    for index, value in enumerate(figures):
        total[index] += value


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the top by unit and by clock branch, at TT.")
    parser.add_argument("--activity", required=True, help="activity.json of the activity run")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-lib", required=True, help="the tile's typical view")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", required=True, help="idle, half or full; may repeat")
    parser.add_argument("--fanout", action="append", default=[], metavar="LABEL=REGEX",
                        help="also sum the combinational fan-out of the flops whose names match")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        record = json.loads(Path(options.activity).read_text())
        entries = [(run, record["runs"][run]["files"]["pdec_top"]) for run in options.run]
        session("pdec_top", work, {
            "PLATFORM_DIR": options.platform, **parasitics_of(options.top_def, options.top_spef),
            "DEF": options.top_def, "SDC": "constraints/pdec_top.sdc", "SCOPE": "pdec_top",
            "TILE_LEF": options.tile_lef, "TILE_LIB": options.tile_lib, "INSTANCE_POWER": str(work)}, entries)
        macros = read_lefs([*KIT_LEFS, options.tile_lef])
        top = read_verilog(options.top_netlist).get("pdec_top")
        if top is None:
            raise InputError(f"{options.top_netlist} holds no pdec_top")
        loads = net_loads(top, macros)
        branch = clock_branches(top, macros, loads, ["clk", "pclk"])
        cones = {}
        for option in options.fanout:
            label, _, pattern = option.partition("=")
            starts = [instance for instance, (master, _) in top["cells"].items()
                      if FLOP.match(master) and re.fullmatch(pattern, instance)]
            if not starts:
                raise InputError(f"--fanout {label}: no flop matches {pattern}")
            cones[label] = (len(starts), fanout_cone(top, macros, loads, starts))
        runs = {run: read_instances(work / f"{run}.tsv") for run in options.run}
    except (OSError, KeyError, ValueError, RuntimeError, InputError) as error:
        print(f"FAIL power-units: cannot measure ({type(error).__name__}: {error})")
        return 1

    summary = {}
    for run, instances in runs.items():
        missing = [instance for instance in top["cells"] if instance not in instances]
        if missing:
            print(f"FAIL power-units {run}: {len(missing)} cells of the netlist have no power, such as {missing[0]}")
            return 1

        # GROUPS
        groups = defaultdict(lambda: [0.0] * 4)
        counts = defaultdict(lambda: [0, 0])
        for instance, (master, figures) in instances.items():
            if not macros.get(master, {}).get("class", "").startswith("CORE"):
                continue
            if PHYSICAL.match(master):
                key = "fill, tap and decap cells"
            elif instance in branch:
                key = f"clock tree: branch of {branch[instance]}"
            elif CLOCK_GATE.match(master):
                key = "clock gates not on a clock network"
            else:
                key = unit_of(instance)
            add(groups[key], figures)
            counts[key][0] += 1
            counts[key][1] += figures[0] + figures[1] > ACTIVE_W
        cells = [sum(figures[index] for figures in groups.values()) for index in range(4)]

        # REPORT
        physical = counts.get("fill, tap and decap cells", [0, 0])[0]
        print(f"power-units {run}: {1e3 * cells[3]:.3f} mW in {sum(count for count, _ in counts.values()) - physical} "
              f"cells and {physical} fill, tap and decap cells of the top ({1e3 * cells[0]:.3f} internal, "
              f"{1e3 * cells[1]:.3f} switching, {1e3 * cells[2]:.3f} leakage)")
        print(f"{'group':58s} {'cells':>6s} {'active':>6s} {'int mW':>8s} {'sw mW':>8s} {'leak mW':>8s} {'total mW':>8s}")
        for key, figures in sorted(groups.items(), key=lambda item: -item[1][3]):
            if figures[3] < 0.002 * cells[3]:
                continue
            print(f"{key:58s} {counts[key][0]:6d} {counts[key][1]:6d} "
                  + " ".join(f"{1e3 * value:8.4f}" for value in figures))
        for label, (flops, cone) in cones.items():
            figures = [0.0] * 4
            for instance in cone:
                add(figures, instances[instance][1])
            active = sum(instances[instance][1][0] + instances[instance][1][1] > ACTIVE_W for instance in cone)
            print(f"power-units {run} fan-out of {label} ({flops} flops): {len(cone)} cells, {active} active, "
                  + ", ".join(f"{name} {1e3 * value:.4f}" for name, value in zip(COLUMNS, figures)) + " mW")
        summary[run] = {"cells_mw": 1e3 * cells[3],
                        "groups": {key: dict(zip(COLUMNS, (1e3 * value for value in figures)), cells=counts[key][0],
                                             active=counts[key][1]) for key, figures in groups.items()}}
    (work / "power_units.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
