#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# KIT CELLS
CELL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7")
SCAN_FLOP = re.compile(r"SDF[HL]\w*_ASAP7")
PLAIN_FLOP = re.compile(r"DFF[HL]Q\w*_ASAP7")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7")
# Reset synchronizers and port handshake flops clear at once, and no scan flop has that clear.
UNCHAINED = re.compile(r"DFFASRHQN\w*_ASAP7")

# SHIFT
PATTERN_BITS = 256
HALF_PERIOD_NS = 5.0
BALANCE = 0.10
HELD = {"scan_en": 1, "test_mode": 1}
TILE_INSTANCE = re.compile(r"slice\[(\d+)\]\.tile$")

BRACE = re.compile(r"[{}]")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class ShiftError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.buses = {}
        self.instances = {}


def bus_bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(lsb, msb - step, -step)]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> index) & 1}" for index in range(int(width))]


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1].lstrip("\\"))
        modules[module.name] = module
        header = statement()
        module.order = [word.lstrip("\\") for word in header[3:-1] if word != ","]
        while tokens[position] != "endmodule":
            words = statement()
            if words[0] in ("input", "output", "inout", "wire"):
                read_declaration(module, words)
            else:
                read_instance(module, words)
        position += 1
    return modules


def read_declaration(module, words):
    kind, rest = words[0], words[1:]
    msb = lsb = None
    if rest[0] == "[":
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[5:]
    for name in (word.lstrip("\\") for word in rest if word != ","):
        bits = bus_bits(name, msb, lsb) if msb is not None else [name]
        if msb is not None:
            module.buses[name] = bits
        if kind != "wire":
            module.ports[name] = (kind, bits)


def read_instance(module, words):
    cell, name = words[0], words[1].lstrip("\\")
    pins = {}
    index = 3
    while index < len(words) - 1:
        if words[index] != ".":
            index += 1
            continue
        pin = words[index + 1]
        depth, start = 1, index + 3
        index = start
        while depth:
            depth += {"(": 1, ")": -1}.get(words[index], 0)
            index += 1
        pins[pin] = expression_bits(module, words[start:index - 1])
    module.instances[name] = (cell, pins)


def expression_bits(module, words):
    """Bits of a connection, least significant first."""
    items, current = [], []
    for word in words:
        if word in ("{", "}"):
            continue
        if word == ",":
            items.append(current)
            current = []
        else:
            current.append(word)
    if current:
        items.append(current)
    bits = []
    for item in items:
        if "'" in item[0]:
            bits = constant_bits(item[0]) + bits
            continue
        name = item[0].lstrip("\\")
        if len(item) == 4:
            bits = [f"{name}[{item[2]}]"] + bits
        elif len(item) == 6:
            bits = bus_bits(name, int(item[2]), int(item[4])) + bits
        else:
            bits = module.buses.get(name, [name]) + bits
    return bits


# CELL MODELS
def liberty_block(text, brace):
    """The text inside the braces that open at brace."""
    depth = 0
    for match in BRACE.finditer(text, brace):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[brace + 1:match.start()]
    raise ShiftError("unbalanced braces in Liberty")


def liberty_groups(body):
    """Top-level groups of a Liberty block as (kind, name, text), and its own attributes."""
    groups, attributes, position = [], {}, 0
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = header.search(body, position)
        own = body[position:match.start() if match else len(body)]
        for name, value in re.findall(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", own):
            attributes[name] = value.strip('"')
        if not match:
            return groups, attributes
        text = liberty_block(body, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip('" '), text))
        position = match.end() + len(text) + 1


def liberty_cells(platform, wanted):
    cells = {}
    for group in CELL_FILES:
        path = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))[0]
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted:
                cells[match.group(1)] = liberty_groups(liberty_block(text, match.end() - 1))
    return cells


def verilog_expression(function):
    """A Liberty function in Verilog, with its implicit ANDs written out."""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]|\S", function)
    out, previous = [], None
    for word in words:
        operand = re.match(r"[A-Za-z_01(!]", word) is not None
        if operand and previous is not None and re.match(r"[A-Za-z_\w)]", previous):
            out.append("&")
        if word in ("0", "1"):
            out.append(f"1'b{word}")
        elif re.match(r"[A-Za-z_]", word):
            out.append(word)
        elif word in "!*&+|^()":
            out.append({"!": "~", "*": "&", "+": "|"}.get(word, word))
        else:
            raise ShiftError(f"Liberty function {function!r} has {word!r}")
        previous = word
    return " ".join(out)


def edge_of(expression, signals, lines):
    """(edge, signal) for an event expression, with a wire for anything but a pin or its inverse."""
    expression = expression.strip()
    match = re.fullmatch(r"(!?)\s*(\w+)", expression)
    if match and match.group(2) in signals:
        return ("negedge" if match.group(1) else "posedge"), match.group(2)
    name = f"event_{len(lines)}"
    lines.append(f"  wire {name} = {verilog_expression(expression)};")
    return "posedge", name


def cell_model(name, groups, attributes):
    """A Verilog model of a cell from its Liberty groups, with storage in nonblocking assignments."""
    pins = {}
    for kind, pin, text in groups:
        if kind == "pin":
            _sub, own = liberty_groups(text)
            pins[pin] = own
    inputs = [pin for pin, own in pins.items() if own.get("direction") == "input"]
    outputs = [pin for pin, own in pins.items() if own.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    for kind, variables, text in groups:
        if kind not in ("ff", "latch", "statetable"):
            continue
        _sub, own = liberty_groups(text)
        if kind == "statetable":
            # A clock gate latches its enable and test pins while the clock is low.
            if not attributes.get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
                raise ShiftError(f"{name} has a state table that is no clock gate")
            clock = next(pin for pin, own in pins.items() if own.get("clock_gate_clock_pin") == "true")
            enables = [pin for pin, own in pins.items()
                       if own.get("clock_gate_enable_pin") == "true" or own.get("clock_gate_test_pin") == "true"]
            state = next(own["internal_node"] for own in pins.values() if own.get("direction") == "internal")
            lines += [f"  reg {state};", f"  always_latch if (!{clock}) {state} <= {' | '.join(enables)};"]
            continue
        true, false = (variable.strip() for variable in variables.split(","))
        lines += [f"  reg {true};", f"  wire {false} = ~{true};"]
        controls = []
        for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if control in own:
                controls.append((edge_of(own[control], inputs, lines), value))
        if kind == "ff":
            edge, clock = edge_of(own["clocked_on"], inputs, lines)
            events = " or ".join([f"{edge} {clock}"] + [f"{event[0]} {event[1]}" for event, _value in controls])
            body = "".join(f"if ({'!' if event[0] == 'negedge' else ''}{event[1]}) {true} <= {value}; else "
                           for event, value in controls)
            lines.append(f"  always @({events}) {body}{true} <= {verilog_expression(own['next_state'])};")
        else:
            enable = verilog_expression(own["enable"])
            body = "".join(f"if ({'!' if event[0] == 'negedge' else ''}{event[1]}) {true} <= {value}; else "
                           for event, value in controls)
            lines.append(f"  always_latch {body}if ({enable}) {true} <= {verilog_expression(own['data_in'])};")
    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ShiftError(f"{name} pin {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines), set(outputs)


def write_cell_models(path, cells, platform):
    """Models of the kit cells in use, from the RVT cells' Liberty; every Vt flavour has the RVT function."""
    bases = {cell: VT_SUFFIX.sub("_ASAP7_75t_R", cell) for cell in cells}
    library = liberty_cells(platform, set(bases.values()))
    parts, directions, missing = ["`timescale 1ns/1ps"], {}, []
    for cell in sorted(cells):
        if PHYSICAL.match(cell):
            parts.append(f"module {cell};\nendmodule")
            directions[cell] = set()
        elif bases[cell] in library:
            text, outputs = cell_model(cell, *library[bases[cell]])
            parts.append(text)
            directions[cell] = outputs
        else:
            missing.append(cell)
    if missing:
        raise ShiftError(f"the kit's Liberty has no cell {', '.join(missing)}")
    path.write_text("\n\n".join(parts) + "\n")
    return directions


def macro_outputs(path):
    text = Path(path).read_text()
    return set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text))


# STRUCTURE
class Structure:
    """Drivers of a module's nets, and the scan chains and clock roots traced through them."""

    def __init__(self, module, outputs, blocks):
        self.module, self.blocks = module, blocks
        self.driver = {}
        for name, (direction, bits) in module.ports.items():
            if direction == "input":
                for bit in bits:
                    self.driver[bit] = ("port", bit, 0)
        for name, (cell, pins) in module.instances.items():
            for pin in outputs.get(cell, ()):
                for index, bit in enumerate(pins.get(pin, [])):
                    self.driver[bit] = (name, pin, index)

    def cell(self, name):
        return self.module.instances[name][0]

    def pin(self, name, pin, index=0):
        bits = self.module.instances[name][1].get(pin)
        if not bits:
            raise ShiftError(f"{name} has pin {pin} open")
        return bits[index]

    def clock_root(self, net):
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return None
            name, pin, _index = source
            if name == "port":
                return pin
            cell = self.cell(name)
            if CLOCK_GATE.match(cell):
                net = self.pin(name, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin(name, "A")
            else:
                return None
        return None

    def trace(self, index):
        """The chain ending on scan_out[index], walked back to the port it starts from."""
        net, flops, parts, inverting, seen, after = f"scan_out[{index}]", [], [], 0, set(), None
        while True:
            if net in seen:
                raise ShiftError(f"chain {index} loops at {net}")
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise ShiftError(f"chain {index}: {net} has no driver")
            name, pin, bit = source
            if name == "port":
                return {"start": pin, "flops": flops[::-1], "parts": parts[::-1], "inverting": inverting,
                        "after": after, "length": len(flops) + sum(self.blocks[self.cell(block)][chain]["length"]
                                                                   for block, chain in parts)}
            cell = self.cell(name)
            if BUFFER.match(cell):
                net = self.pin(name, "A")
            elif INVERTER.match(cell):
                inverting ^= 1
                net = self.pin(name, "A")
            elif SCAN_FLOP.match(cell):
                flops.append(name)
                inverting ^= pin == "QN"
                net = self.pin(name, "SI")
            elif cell in self.blocks and pin == "scan_out":
                if after is None:
                    after = len(flops)
                parts.append((name, bit))
                inverting ^= self.blocks[cell][bit]["inverting"]
                net = self.pin(name, "scan_in", bit)
            else:
                raise ShiftError(f"chain {index} passes through {cell} {name} at pin {pin}")


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set\s+(\S+)\s+(\{[^}]*\}|\S+)", Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def check_structure(structure, own_chains, tile_chains, problems):
    """Traces every chain and checks that each scan flop is on exactly one chain of its own clock."""
    module = structure.module
    chains = {}
    for index, domain in sorted(own_chains.items()):
        try:
            chain = structure.trace(index)
        except ShiftError as error:
            problems.append(str(error))
            continue
        if chain["start"] != f"scan_in[{index}]":
            problems.append(f"chain {index} starts at {chain['start']}")
        if chain["parts"]:
            problems.append(f"chain {index} runs through {chain['parts'][0][0]}")
        chain["domain"] = domain
        chains[index] = chain
    for index, (block, block_chain) in sorted(tile_chains.items()):
        try:
            chain = structure.trace(index)
        except ShiftError as error:
            problems.append(str(error))
            continue
        if chain["start"] != f"scan_in[{index}]":
            problems.append(f"chain {index} starts at {chain['start']}")
        if chain["parts"] != [(block, block_chain)] or chain["after"]:
            problems.append(f"chain {index} should end on {block} chain {block_chain}, and passes "
                            f"{chain['parts']} with {chain['after']} top flops after it")
        chain["domain"] = structure.blocks[structure.cell(block)][block_chain].get("domain")
        chains[index] = chain

    # COVERAGE
    placed, faults = {}, {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if flop in placed:
                faults.setdefault("on two chains", []).append(flop)
            placed[flop] = index
    domains = {}
    for name, (cell, pins) in module.instances.items():
        if SCAN_FLOP.match(cell):
            domain = structure.clock_root(structure.pin(name, "CLK"))
            domains.setdefault(domain, []).append(name)
            if name not in placed:
                faults.setdefault("on no chain", []).append(name)
            elif chains[placed[name]].get("domain") != domain:
                faults.setdefault("on a chain of another clock", []).append(name)
        elif PLAIN_FLOP.match(cell):
            faults.setdefault("without a scan input", []).append(name)
    for fault, names in faults.items():
        problems.append(f"{module.name}: {len(names)} flops {fault} ({names[0]} among them)")
    unchained = sum(1 for cell, _pins in module.instances.values() if UNCHAINED.match(cell))

    # BALANCE
    # Shift time goes by the longest chain, so each clock's chains must lie within BALANCE of their mean.
    by_domain = {}
    for index, chain in chains.items():
        by_domain.setdefault(chain.get("domain"), []).append((chain["length"], index))
    for domain, lengths in sorted(by_domain.items(), key=lambda item: str(item[0])):
        mean = sum(length for length, _index in lengths) / len(lengths)
        longest, index = max(lengths)
        print(f"{module.name}: {len(lengths)} chains on {domain}, longest {longest} (chain {index}), "
              f"mean {mean:.1f}, {100 * (longest / mean - 1):.1f}% over")
        if longest > (1 + BALANCE) * mean:
            problems.append(f"{module.name}: chain {index} on {domain} has {longest} flops, "
                            f"over {100 * BALANCE:.0f}% above the mean of {mean:.1f}")
    return chains, {domain: len(names) for domain, names in domains.items()}, unchained


def report_coverage(name, chains, flops):
    for domain, count in sorted(flops.items(), key=str):
        own = [index for index, chain in sorted(chains.items()) if chain.get("domain") == domain]
        lengths = " + ".join(str(chains[index]["length"]) for index in own) or "0"
        print(f"{name} {domain}: {count} scan flops, chains {', '.join(map(str, own)) or 'none'} hold {lengths}")


# TESTBENCH
TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic [{top_bit}:0] pattern [CYCLES];
  logic [{top_bit}:0] captured [CYCLES];
{declarations}

  {top} dut (
{connections}
  );

  // Scan inputs change and outputs are sampled midway through the low phase.
  initial begin
    $readmemh("{pattern}", pattern);
{held}
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #{quarter};
      captured[cycle] = scan_out;
      #{quarter};
{rise}
      #{half};
{fall}
    end
    $writememb("{captured}", captured);
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end
endmodule
"""


def write_testbench(path, module, clocks, resets, cycles, pattern, captured):
    declarations, connections, held = [], [], []
    for name in module.order:
        direction, bits = module.ports[name]
        vector = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction != "input" or name == "scan_in":
            continue
        if name in clocks:
            held.append(f"    {name} = 1'b0;")
        elif name in HELD:
            held.append(f"    {name} = 1'b{HELD[name]};")
        elif name in resets:
            held.append(f"    {name} = 1'b{resets[name]};")
        else:
            held.append(f"    {name} = '0;")
    width = len(module.ports["scan_in"][1])
    path.write_text(TESTBENCH.format(
        cycles=cycles, top_bit=width - 1, declarations="\n".join(declarations), top=module.name,
        connections=",\n".join(connections), held="\n".join(held), pattern=pattern, captured=captured,
        quarter=HALF_PERIOD_NS / 2, half=HALF_PERIOD_NS,
        rise="\n".join(f"      {clock} = 1'b1;" for clock in clocks),
        fall="\n".join(f"      {clock} = 1'b0;" for clock in clocks)))


def read_memory(path, width):
    """Words of a $writememb file as bit strings, least significant bit first; unknown bits read x."""
    words = []
    for line in Path(path).read_text().split("\n"):
        line = line.strip().lower().replace("_", "")
        if not line or line.startswith(("//", "@")):
            continue
        words.append("".join(bit if bit in "01" else "x" for bit in line[::-1][:width]))
    return words


def latency(stream, sent):
    """The shift that makes the captured stream repeat the sent one, as (cycles, inverted), or None."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for shift in range(len(stream) - PATTERN_BITS // 4):
        window = stream[shift:]
        if window == sent[:len(window)]:
            return shift, 0
        if window == flipped[:len(window)]:
            return shift, 1
    return None


# SIMULATION
def simulate(work, files, top, command):
    if command:
        run = [word.replace("{files}", str(files)).replace("{top}", top) for word in shlex.split(command)]
        result = subprocess.run(run, cwd=work, capture_output=True, text=True)
        (work / "run.log").write_text(result.stdout + result.stderr)
        return result.returncode == 0 and "SHIFT DONE" in result.stdout
    build = ["verilator", "--binary", "--timing", "--top-module", top, "-Mdir", str(work / "obj"), "-o", "shift",
             "-f", str(files), "-j", "4", "--output-split", "20000", "--output-split-cfuncs", "2000",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique"]
    result = subprocess.run(build, cwd=work, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ShiftError(f"the testbench does not build; log in {work / 'build.log'}")
    result = subprocess.run([str(work / "obj" / "shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                            cwd=work, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0 and "SHIFT DONE" in result.stdout


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation models of macros")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--command", help="simulator command in place of Verilator; {files} and {top} are filled in")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    settings = read_settings(args.settings)
    problems = []
    chains = {}
    started = time.monotonic()

    try:
        # NETLISTS
        for path in [args.netlist, args.tile_netlist, *args.macro_model]:
            if path and not Path(path).is_file():
                raise ShiftError(f"no file {path}")
        modules = {}
        if args.tile_netlist:
            read_netlist(args.tile_netlist, modules)
        tile_modules = set(modules)
        read_netlist(args.netlist, modules)
        if top not in modules:
            raise ShiftError(f"{args.netlist} holds no module {top}")
        cells = {cell for module in modules.values() for cell, _pins in module.instances.values()
                 if cell not in modules and cell.endswith(("_R", "_L", "_SL")) and "ASAP7" in cell}
        outputs = write_cell_models(work / "cells.v", cells, Path(args.platform))
        for model in args.macro_model:
            outputs[Path(model).stem] = macro_outputs(model)
        for name, module in modules.items():
            outputs[name] = {port for port, (direction, _bits) in module.ports.items() if direction == "output"}

        # CHAINS
        blocks = {}
        for name in sorted(tile_modules):
            spec = settings.get(f"scan_chains({name})", [])
            own = {int(index): domain for index, domain in zip(spec[0::2], spec[1::2])}
            chains, flops, _unchained = check_structure(Structure(modules[name], outputs, {}), own, {}, problems)
            blocks[name] = chains
            report_coverage(name, chains, flops)
        spec = settings.get(f"scan_chains({top})", [])
        own = {int(index): domain for index, domain in zip(spec[0::2], spec[1::2])}
        tile_chains = {}
        for name, (cell, _pins) in modules[top].instances.items():
            match = TILE_INSTANCE.search(name)
            if cell in blocks and match:
                for chain in blocks[cell]:
                    tile_chains[2 * int(match.group(1)) + chain] = (name, chain)
        structure = Structure(modules[top], outputs, blocks)
        chains, flops, unchained = check_structure(structure, own, tile_chains, problems)
        report_coverage(top, chains, flops)
        print(f"{top}: {unchained} flops with an asynchronous clear are on no chain")
        width = len(modules[top].ports["scan_in"][1])
        if sorted(chains) != list(range(width)) and not problems:
            problems.append(f"chains {sorted(chains)} traced, scan_in has {width} bits")
        if not chains:
            raise ShiftError("no chain could be traced")

        # PATTERN
        cycles = max(chain["length"] for chain in chains.values()) + PATTERN_BITS
        generator = random.Random(2024)
        sent = {index: "".join(generator.choice("01") for _ in range(cycles)) for index in range(width)}
        lines = []
        for cycle in range(cycles):
            word = sum(int(sent[index][cycle]) << index for index in range(width))
            lines.append(format(word, "x"))
        (work / "pattern.mem").write_text("\n".join(lines) + "\n")

        # RUN
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = {entry["port"]: 1 if entry["active"] == "low" else 0
                  for entry in [design["reset"], *design.get("more_resets", [])] if "port" in entry}
        write_testbench(work / "scan_shift_tb.sv", modules[top], clocks, resets, cycles,
                        work / "pattern.mem", work / "captured.mem")
        sources = [work / "cells.v", *map(Path, args.macro_model)]
        sources += [Path(args.tile_netlist)] if args.tile_netlist else []
        sources += [Path(args.netlist), work / "scan_shift_tb.sv"]
        (work / "files.f").write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
        if (work / "captured.mem").exists():
            (work / "captured.mem").unlink()
        if not simulate(work, work / "files.f", "scan_shift_tb", args.command):
            raise ShiftError(f"the simulation did not finish; log in {work / 'run.log'}")

        # COMPARE
        # A chain of L flops gives back at cycle n what went in at cycle n - L, inverted once for each QN stage.
        words = read_memory(work / "captured.mem", width)
        if len(words) != cycles:
            raise ShiftError(f"{len(words)} of {cycles} cycles captured")
        for index in range(width):
            stream = "".join(word[index] for word in words)
            chain = chains.get(index)
            if chain is None:
                continue
            length, inverting = chain["length"], chain["inverting"]
            expected = sent[index][:cycles - length]
            if inverting:
                expected = expected.translate(str.maketrans("01", "10"))
            good = stream[length:] == expected
            detail = f"{length} flops, {cycles - length} bits compared"
            unknown = stream[length:].count("x")
            if unknown:
                problems.append(f"chain {index}: {unknown} unknown bits at scan_out after {length} cycles")
                detail += f", {unknown} unknown"
            elif not good:
                found = latency(stream, sent[index])
                seen = (f"shifts in {found[0]} cycles, {'inverted' if found[1] else 'upright'}" if found
                        else "no shift of the pattern matches")
                problems.append(f"chain {index}: expected {length} cycles, "
                                f"{'inverted' if inverting else 'upright'}, and {seen}")
                detail += f", {seen}"
            print(f"{'PASS' if good else 'FAIL'} chain {index}: {detail}")
    except ShiftError as error:
        problems.append(str(error))

    seconds = time.monotonic() - started
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    lengths = ", ".join(f"{index}:{chain['length']}" for index, chain in sorted(chains.items())) or "none"
    print(f"{'FAIL' if problems else 'PASS'} scan-shift {top} ({Path(args.netlist).name}): chain lengths {lengths}; "
          f"{len(problems)} problems, {seconds:.0f} s")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
