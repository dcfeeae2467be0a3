#!/usr/bin/env python3
import argparse
import re
import sys

from design_files import (CLOCK_GATE, FLOP, KIT_LEFS, TILE_COUNT, TILE_MASTER, InputError, drivers, read_lefs,
                          read_verilog)

TARGET_PCT = 95.0
# Cells that carry a clock unchanged, as the tree builder and the hold repair insert them
CLOCK_PASS = re.compile(r"^(BUF|INV|HB|CKINV)")


def clock_source(module, macros, net_drivers, net):
    """The clock gate, port or other cell that a net's clock comes from, through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        instance, pin = net_drivers.get(net, (None, None))
        if instance is None:
            return ("port", pin) if pin else ("undriven", net)
        master, pins = module["cells"][instance]
        if CLOCK_GATE.match(master):
            return ("gate", instance)
        if not CLOCK_PASS.match(master):
            return ("cell", instance)
        inputs = [nets[0] for name, nets in pins.items() if macros[master]["pins"].get(name) == "INPUT"]
        if len(inputs) != 1:
            return ("cell", instance)
        net = inputs[0]
    return ("loop", net)


def flop_sources(module, macros):
    net_drivers = drivers(module, macros)
    sources = {}
    for instance, (master, pins) in module["cells"].items():
        if FLOP.match(master):
            if "CLK" not in pins:
                raise InputError(f"flop {instance} has no CLK pin")
            sources[instance] = clock_source(module, macros, net_drivers, pins["CLK"][0])
    return sources, net_drivers


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind a clock gate over the top and its tiles.")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--tile", required=True, help="netlist of the tile")
    parser.add_argument("--tile-lef", required=True)
    options = parser.parse_args()

    try:
        macros = read_lefs([*KIT_LEFS, options.tile_lef])
        top = read_verilog(options.top).get("pdec_top")
        tile = read_verilog(options.tile).get(TILE_MASTER)
        if top is None or tile is None:
            raise InputError("the netlists must hold pdec_top and pdec_tile")

        # TILE
        tile_sources, _ = flop_sources(tile, macros)
        tile_gated = sum(kind == "gate" for kind, _ in tile_sources.values())
        tile_on_port = sum(source == ("port", "clk") for source in tile_sources.values())
        other = {source for source in tile_sources.values() if source[0] != "gate" and source != ("port", "clk")}
        print(f"tile: {len(tile_sources)} flops, {tile_gated} behind a gate in the tile, "
              f"{tile_on_port} on the clk pin alone, {len(tile_sources) - tile_gated - tile_on_port} on other sources"
              + (f" such as {sorted(other)[:3]}" if other else ""))

        # TOP
        top_sources, net_drivers = flop_sources(top, macros)
        top_gated = sum(kind == "gate" for kind, _ in top_sources.values())
        print(f"top: {len(top_sources)} flops, {top_gated} behind a gate")
        tiles = sorted(instance for instance, (master, _) in top["cells"].items() if master == TILE_MASTER)
        tile_gates = {}
        for instance in tiles:
            pins = top["cells"][instance][1]
            kind, source = clock_source(top, macros, net_drivers, pins["clk"][0]) if "clk" in pins else ("none", "")
            tile_gates[instance] = source if kind == "gate" else None
            print(f"{instance}: clk from {kind} {source}")
    except (InputError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL gating: cannot count ({type(error).__name__}: {error})")
        return 1

    # BOTH LEVELS
    gated_tiles = [instance for instance, gate in tile_gates.items() if gate]
    own_gates = len(set(filter(None, tile_gates.values())))
    total = len(top_sources) + len(tiles) * len(tile_sources)
    gated = top_gated + len(gated_tiles) * len(tile_sources) + (len(tiles) - len(gated_tiles)) * tile_gated
    share = 100.0 * gated / total if total else 0.0
    every_tile = len(tiles) == TILE_COUNT and len(gated_tiles) == TILE_COUNT and own_gates == TILE_COUNT
    print(f"{'PASS' if every_tile else 'FAIL'} tile gates: {len(gated_tiles)} of {len(tiles)} tiles behind a gate of "
          f"their own at the top ({own_gates} distinct gates, {TILE_COUNT} tiles wanted)")
    good = share >= TARGET_PCT and total > 0
    print(f"{'PASS' if good else 'FAIL'} gating: {share:.1f}% of {total} flops behind a clock gate "
          f"({gated} gated, target at least {TARGET_PCT:.0f}%)")
    return 0 if good and every_tile else 1


if __name__ == "__main__":
    sys.exit(main())
