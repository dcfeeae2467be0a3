#!/usr/bin/env python3
"""The functional patch that takes a routed netlist to the netlist of changed RTL, as an edit list in Tcl."""
import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from design_files import KIT_LEFS, InputError, bus_pins, read_def, read_lefs, read_verilog
from scan_shift import VT_SUFFIX, liberty_cells, liberty_groups

BLOCK = 256
BLOCK_MASK = (1 << BLOCK) - 1
WIDTH = 6 * BLOCK
SOURCES = {}                             # source name: bit of the supports
EXAMPLES = []                            # counterexamples: {source name: bit}
MASK = (1 << WIDTH) - 1
HELD = {"scan_en": 0, "test_mode": 0}
SKIPPED_PORTS = re.compile(r"^scan_out")
SKIPPED_MACRO_PINS = re.compile(r"^(scan_in|scan_en|test_mode|clk|CLK|clock)")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")
INFERRED_GATE = re.compile(r"^clockgate\$_\d+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")


class PatchError(Exception):
    pass


# LIBERTY FUNCTIONS
class Parser:
    """A Liberty function as Python code over integers, with NOT as XOR with the mask, or as an
    SMT-LIB term with %PIN% for each pin."""

    def __init__(self, text, smt=False):
        self.words = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.smt = smt

    def join(self, operator, terms):
        if len(terms) == 1:
            return terms[0]
        if self.smt:
            return "(" + {"|": "or", "^": "xor", "&": "and"}[operator] + " " + " ".join(terms) + ")"
        return "(" + f" {operator} ".join(terms) + ")"

    def negate(self, code):
        return f"(not {code})" if self.smt else f"(M ^ {code})"

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def parse(self):
        code = self.disjunction()
        if self.peek() is not None:
            raise PatchError(f"unread Liberty function text at {self.peek()!r}")
        return code

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return self.join("|", terms)

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == "^":
            self.take()
            terms.append(self.conjunction())
        return self.join("^", terms)

    def conjunction(self):
        factors = [self.unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.unary())
        return self.join("&", factors)

    def unary(self):
        if self.peek() == "!":
            self.take()
            return self.negate(self.unary())
        word = self.take()
        if word == "(":
            code = self.disjunction()
            if self.take() != ")":
                raise PatchError("unbalanced Liberty function")
        elif word == "0":
            code = "false" if self.smt else "0"
        elif word == "1":
            code = "true" if self.smt else "M"
        elif word is not None and re.match(r"[A-Za-z_]", word):
            code = f"%{word}%" if self.smt else f"v[{word!r}]"
        else:
            raise PatchError(f"Liberty function has {word!r}")
        while self.peek() == "'":
            self.take()
            code = self.negate(code)
        return code


class Cell:
    """A kit cell: its kind (logic, flop, gate), input and output pins, and each output's function."""

    def __init__(self, name, groups, attributes):
        self.name = name
        self.kind = "logic"
        self.inputs, self.outputs, self.functions, self.terms = [], [], {}, {}
        self.state = None
        pins = {}
        for kind, pin, text in groups:
            if kind == "pin":
                pins[pin] = liberty_groups(text)[1]
            elif kind == "ff":
                self.kind = "flop"
                self.state = [variable.strip() for variable in pin.split(",")]
                self.next_state = liberty_groups(text)[1].get("next_state")
            elif kind == "latch":
                raise PatchError(f"{name} is a latch, which the patch does not follow")
            elif kind == "statetable":
                self.kind = "gate"
        for pin, own in pins.items():
            if own.get("direction") == "input":
                self.inputs.append(pin)
            elif own.get("direction") == "output":
                self.outputs.append(pin)
                function = own.get("function") or own.get("state_function")
                if function is not None:
                    self.functions[pin] = eval("lambda v, M: " + Parser(function).parse())
                    self.terms[pin] = Parser(function, smt=True).parse()
        if self.kind == "gate":
            self.clock_pin = next(pin for pin, own in pins.items() if own.get("clock_gate_clock_pin") == "true")
            self.enable_pin = next(pin for pin, own in pins.items() if own.get("clock_gate_enable_pin") == "true")
            self.test_pin = next(pin for pin, own in pins.items() if own.get("clock_gate_test_pin") == "true")
        if self.kind == "flop":
            self.clock_pin = next(pin for pin in self.inputs if pin.startswith("CLK"))
            self.data_pin = "D"


def read_cells(platform, masters):
    bases = {master: VT_SUFFIX.sub("_ASAP7_75t_R", master) for master in masters if "_ASAP7_75t_" in master}
    library = liberty_cells(platform, set(bases.values()))
    missing = sorted(master for master, base in bases.items() if base not in library)
    if missing:
        raise PatchError(f"the kit's Liberty has no cell {', '.join(missing)}")
    built = {base: Cell(base, *library[base]) for base in set(bases.values())}
    return {master: built[base] for master, base in bases.items()}


# NETLISTS
# A match of signatures is a strong hint, not a proof: the equivalence check of the patched netlist
# against the goal decides.
def vector(key):
    """A source's patterns: a block each with ones at a half, an eighth, seven eighths, a 32nd and
    31 32nds, so that wide ANDs and ORs still show the terms that they hide from even patterns."""
    words = [int.from_bytes(hashlib.blake2b(f"{part}:{key}".encode(), digest_size=BLOCK // 8).digest(), "little")
             for part in range(5)]
    one_in_8 = words[0] & words[1] & words[2]
    one_in_32 = one_in_8 & words[3] & words[4]
    blocks = [words[0], one_in_8, BLOCK_MASK ^ one_in_8, one_in_32, BLOCK_MASK ^ one_in_32,
              words[1] ^ words[3] ^ words[4]]
    value = 0
    for index, block in enumerate(blocks):
        value |= block << (index * BLOCK)
    for index, example in enumerate(EXAMPLES):
        bit = example.get(key)
        if bit is None:
            bit = hashlib.blake2b(f"example{index}:{key}".encode(), digest_size=1).digest()[0] & 1
        value |= bit << (6 * BLOCK + index)
    return value


def add_examples(examples):
    """Counterexamples of the solver become patterns of their own."""
    global WIDTH, MASK
    EXAMPLES.extend(examples)
    WIDTH = 6 * BLOCK + len(EXAMPLES)
    MASK = (1 << WIDTH) - 1


class Netlist:
    """A flat netlist with its pins by direction, the drivers and loads of each net, and signatures."""

    def __init__(self, path, top, cells, macros):
        modules = read_verilog(path)
        if top not in modules:
            raise PatchError(f"{path} has no module {top}")
        module = modules[top]
        self.path = path
        self.ports = module["ports"]
        self.instances = {}
        self.driver = {}                 # net: (instance, pin) or (None, port)
        self.loads = defaultdict(list)   # net: [(instance, pin)] and (None, port) for outputs
        self.pins = {}                   # instance: {pin: net}
        self.masters = {}
        self.cells = cells
        self.macros = macros
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            elif direction == "output":
                self.loads[port].append((None, port))
        for instance, (master, pins) in module["cells"].items():
            self.masters[instance] = master
            own = self.pins[instance] = {}
            for pin, nets in pins.items():
                for bit, net in bus_pins(pin, nets):
                    own[bit] = net
                    if self.is_output(instance, bit, pin):
                        self.driver[net] = (instance, bit)
                    else:
                        self.loads[net].append((instance, bit))

    def is_output(self, instance, bit, pin=None):
        master = self.masters[instance]
        if master in self.cells:
            return bit in self.cells[master].outputs
        directions = self.macros[master]["pins"]
        return directions.get(pin or bit, directions.get(bit, directions.get(re.sub(r"\[\d+\]$", "", bit)))) == "OUTPUT"

    def kind(self, instance):
        master = self.masters[instance]
        return self.cells[master].kind if master in self.cells else "macro"

    def simulate(self, overrides=None):
        """Signatures and supports of every net; overrides give some nets a (signature, support)."""
        overrides = overrides or {}
        value, support = {}, {}

        def source(net, signature, key):
            value[net] = signature
            support[net] = 1 << SOURCES.setdefault(key, len(SOURCES))

        for net in list(self.loads):
            constant = CONSTANT.match(net)
            if constant:
                value[net], support[net] = (MASK if constant.group(1) == "1" else 0), 0
        for port, direction in self.ports.items():
            if direction == "input":
                if port in HELD:
                    value[port], support[port] = (MASK if HELD[port] else 0), 0
                else:
                    source(port, vector("port:" + port), "port:" + port)
        for instance, master in self.masters.items():
            kind = self.kind(instance)
            if kind == "macro":
                for pin, net in self.pins[instance].items():
                    if self.is_output(instance, pin):
                        source(net, vector(f"macro:{instance}/{pin}"), f"macro:{instance}/{pin}")
            elif kind == "flop":
                cell = self.cells[master]
                state = vector("flop:" + instance)
                variables = {cell.state[0]: state, cell.state[1]: MASK ^ state}
                for pin in cell.outputs:
                    if pin in self.pins[instance]:
                        net = self.pins[instance][pin]
                        source(net, cell.functions[pin](variables, MASK), "flop:" + instance)
            elif kind == "gate":
                for pin in self.cells[master].outputs:
                    if pin in self.pins[instance]:
                        source(self.pins[instance][pin], vector("clock:" + instance), "clock:" + instance)
        for net, (forced, forced_support) in overrides.items():
            value[net], support[net] = forced, forced_support
        for instance in self.order:
            cell = self.cells[self.masters[instance]]
            pins = self.pins[instance]
            inputs = {pin: value.get(pins.get(pin), 0) for pin in cell.inputs}
            own = 0
            for pin in cell.inputs:
                own |= support.get(pins.get(pin), 0)
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is not None and net not in overrides:
                    value[net] = cell.functions[pin](inputs, MASK)
                    support[net] = own
        key = value
        if not overrides:
            self.value, self.support, self.key = value, support, key
        return key

    def sort(self):
        """Logic cells in an order where each comes after the drivers of its inputs."""
        logic = [instance for instance in self.masters if self.kind(instance) == "logic"]
        state, order = {}, []
        for start in logic:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance] = 2
                    order.append(instance)
                    continue
                if state.get(instance) == 2:
                    continue
                if state.get(instance) == 1:
                    continue
                state[instance] = 1
                stack.append((instance, True))
                cell = self.cells[self.masters[instance]]
                for pin in cell.inputs:
                    net = self.pins[instance].get(pin)
                    source = self.driver.get(net, (None, None))[0]
                    if source is not None and self.kind(source) == "logic":
                        if state.get(source) == 1:
                            raise PatchError(f"{self.path} has a combinational loop through {source}")
                        if source not in state:
                            stack.append((source, False))
        self.order = order

    def input_nets(self, instance):
        master = self.masters[instance]
        if master in self.cells:
            return [self.pins[instance][pin] for pin in self.cells[master].inputs if pin in self.pins[instance]]
        return [net for pin, net in self.pins[instance].items() if not self.is_output(instance, pin)]


def sinks(netlist):
    """{key: net} of every compared pin: register data, clock gate enables, macro inputs, output ports."""
    found = {}
    for port, direction in netlist.ports.items():
        if direction == "output" and not SKIPPED_PORTS.match(port):
            found[("port", port)] = port
    for instance, master in netlist.masters.items():
        kind = netlist.kind(instance)
        pins = netlist.pins[instance]
        if kind == "flop":
            cell = netlist.cells[master]
            found[("flop", instance, "D")] = pins["D"]
            for pin in cell.inputs:
                if pin not in ("D", "SI", "SE") and pin != cell.clock_pin and pin in pins:
                    found[("flop", instance, pin)] = pins[pin]
        elif kind == "gate":
            found[("gate", instance, "ENA")] = pins[netlist.cells[master].enable_pin]
        elif kind == "macro":
            for pin, net in pins.items():
                if not netlist.is_output(instance, pin) and not SKIPPED_MACRO_PINS.match(pin):
                    found[("macro", instance, pin)] = net
    return found


def clock_chain(netlist, instance):
    """Clock gates from the flop or gate up to the clock port, nearest first."""
    chain = []
    master = netlist.masters[instance]
    net = netlist.pins[instance][netlist.cells[master].clock_pin]
    for _step in range(100):
        source, _pin = netlist.driver.get(net, (None, None))
        if source is None:
            return chain
        kind = netlist.kind(source)
        source_master = netlist.masters[source]
        if kind == "gate":
            chain.append(source)
            net = netlist.pins[source][netlist.cells[source_master].clock_pin]
        elif BUFFER.match(source_master) or INVERTER.match(source_master):
            net = netlist.input_nets(source)[0]
        else:
            raise PatchError(f"the clock of {instance} passes {source} ({source_master})")
    raise PatchError(f"the clock path of {instance} does not end")


# SOLVER
def smt_name(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class Cone:
    """SMT-LIB definitions of nets' cones, with the sources named as the signatures name them."""

    def __init__(self, netlist, prefix):
        self.netlist, self.prefix = netlist, prefix
        self.terms, self.lines, self.variables = {}, [], set()

    def variable(self, key):
        self.variables.add(key)
        return smt_name(key)

    def term(self, net):
        if net in self.terms:
            return self.terms[net]
        netlist = self.netlist
        constant = CONSTANT.match(net)
        if constant:
            return "true" if constant.group(1) == "1" else "false"
        source, pin = netlist.driver.get(net, (None, None))
        if source is None:
            if net in HELD:
                term = "true" if HELD[net] else "false"
            elif netlist.ports.get(net) == "input":
                term = self.variable("port:" + net)
            else:
                term = "false"       # nobody drives it
        else:
            kind = netlist.kind(source)
            master = netlist.masters[source]
            if kind == "macro":
                term = self.variable(f"macro:{source}/{pin}")
            elif kind == "gate":
                term = self.variable("clock:" + source)
            elif kind == "flop":
                cell = netlist.cells[master]
                state = self.variable("flop:" + source)
                term = cell.terms[pin].replace(f"%{cell.state[1]}%", f"(not {state})").replace(f"%{cell.state[0]}%", state)
            else:
                cell = netlist.cells[master]
                text = cell.terms[pin]
                for input_pin in cell.inputs:
                    if f"%{input_pin}%" in text:
                        text = text.replace(f"%{input_pin}%", self.term(netlist.pins[source][input_pin]))
                name = smt_name(f"{self.prefix}:{net}")
                self.lines.append(f"(define-fun {name} () Bool {text})")
                term = name
        self.terms[net] = term
        return term


def differ_by_solver(start, start_net, goal, goal_net, work):
    """None where the two nets have the same function, else a counterexample; 'unknown' if undecided."""
    sys.setrecursionlimit(100000)
    left, right = Cone(start, "s"), Cone(goal, "g")
    a, b = left.term(start_net), right.term(goal_net)
    variables = left.variables | right.variables
    text = [f"(declare-const {smt_name(key)} Bool)" for key in sorted(variables)]
    text += left.lines + right.lines + [f"(assert (xor {a} {b}))", "(check-sat)", "(get-model)"]
    path = work / "miter.smt2"
    path.write_text("\n".join(text) + "\n")
    result = subprocess.run(["z3", "-smt2", "-T:120", str(path)], capture_output=True, text=True)
    lines = result.stdout.split("\n")
    verdict = lines[0].strip() if lines else ""
    if verdict == "unsat":
        return None
    if verdict != "sat":
        return "unknown"
    example = {}
    for key, bit in re.findall(r"\(define-fun \|([^|]*)\| \(\) Bool\s+(true|false)\)", result.stdout):
        example[key] = 1 if bit == "true" else 0
    for key in variables:
        example.setdefault(key, 0)
    return example


def support_differences(start, goal, start_sinks, goal_sinks, names):
    """Sinks whose signatures agree but whose supports differ: the solver decides these."""
    found = []
    for key, goal_net in goal_sinks.items():
        start_key = ("gate", names.get(key[1], key[1]), "ENA") if key[0] == "gate" else key
        start_net = start_sinks.get(start_key)
        if start_net is None:
            continue
        if start.value.get(start_net) == goal.value.get(goal_net) and \
                start.support.get(start_net, 0) != goal.support.get(goal_net, 0):
            found.append((start_key, key))
    return found


def settle_supports(start, goal, start_sinks, goal_sinks, names, work, label):
    """Run the solver on the sinks that only their supports tell apart; add its counterexamples."""
    suspects = support_differences(start, goal, start_sinks, goal_sinks, names)
    examples, undecided, equal = [], [], 0
    for start_key, goal_key in suspects:
        answer = differ_by_solver(start, start_sinks[start_key], goal, goal_sinks[goal_key], work)
        if answer is None:
            equal += 1
        elif answer == "unknown":
            undecided.append(start_key)
        else:
            examples.append(answer)
    print(f"eco patch: {label}: {len(suspects)} pins agree in signature but not in support; the solver finds "
          f"{equal} equal, {len(examples)} different, {len(undecided)} undecided")
    return examples, undecided


# MATCHING
def flops_of(netlist):
    return sorted(instance for instance in netlist.masters if netlist.kind(instance) == "flop")


def gate_names(start, goal):
    """{goal gate: start gate} for the synthesis' own clock gates, by the flops that each clocks."""
    def clocked(netlist):
        by_gate = defaultdict(set)
        for flop in flops_of(netlist):
            chain = clock_chain(netlist, flop)
            if chain:
                by_gate[chain[0]].add(flop)
        return by_gate
    start_by, goal_by = clocked(start), clocked(goal)
    start_of = {}
    for gate, flops in start_by.items():
        for flop in flops:
            start_of[flop] = gate
    pairs = {}
    for gate, flops in goal_by.items():
        if not INFERRED_GATE.match(gate) and gate in start.masters:
            pairs[gate] = gate
            continue
        votes = defaultdict(int)
        for flop in flops:
            if flop in start_of:
                votes[start_of[flop]] += 1
        if votes:
            best = max(votes, key=lambda name: (votes[name], name))
            if votes[best] == len(flops) and len(start_by[best]) == len(flops):
                pairs[gate] = best
    return pairs


def root_gate(netlist, instance):
    chain = [gate for gate in clock_chain(netlist, instance) if not INFERRED_GATE.match(gate)]
    return chain[-1] if chain else None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="the routed netlist")
    parser.add_argument("--start-def", required=True, help="its DEF, for the places of cells")
    parser.add_argument("--goal", required=True, help="the netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the macros")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--edits", required=True, help="the edit list, in Tcl")
    parser.add_argument("--report", required=True, help="a JSON report")
    parser.add_argument("--prefix", default="eco", help="the first word of new cell and net names")
    parser.add_argument("--free", action="append", default=[], choices=sorted(HELD),
                        help="a test input that the patch must follow as a free input rather than hold at 0")
    args = parser.parse_args()
    for port in args.free:
        del HELD[port]
    try:
        run(args)
    except (PatchError, InputError) as error:
        print(f"FAIL eco patch: {error}")
        return 1
    return 0


class Patch:
    """Edits on the start netlist, kept as a list for the layout script and mirrored in the netlist."""

    def __init__(self, start, goal, places, prefix="eco"):
        self.start, self.goal, self.places, self.prefix = start, goal, places, prefix
        self.created = {}          # new instance: (master, {pin: net}, place)
        self.new_nets = set()
        self.clock_nets = set()
        self.moved = []
        self.widened = []
        self.depth = {}
        self.branch_buffers = []         # the new gate's twin buffers, nearest the gate first
        self.registers = []        # new registers: {register, beside, clock_net}
        self.rewired = []          # (instance, pin, old net, new net)
        self.removed = []
        self.copies = {}           # goal net: start net
        self.count = 0
        self.index = defaultdict(list)

    def refresh(self):
        self.start.sort()
        value = self.start.simulate()
        self.index = defaultdict(list)
        for net, signature in value.items():
            if net in self.start.driver:
                self.index[signature].append(net)
        self.depth = {}
        for instance in self.start.order:
            cell = self.start.cells[self.start.masters[instance]]
            pins = self.start.pins[instance]
            level = 1 + max([self.depth.get(pins.get(pin), 0) for pin in cell.inputs] + [0])
            for pin in cell.outputs:
                if pin in pins:
                    self.depth[pins[pin]] = level
        return value

    def existing(self, signature):
        """The start's net of that function nearest its source, then with the fewest loads."""
        nets = [net for net in self.index.get(signature, []) if self.usable(net)]
        if not nets:
            return None
        return min(nets, key=lambda net: (self.depth.get(net, 0), len(self.start.loads[net]), net))

    def usable(self, net):
        """Any net but a clock gate's output."""
        source = self.start.driver.get(net, (None, None))[0]
        return source is None or self.start.kind(source) != "gate"

    def name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def place_of(self, nets):
        points = []
        for net in nets:
            for instance, _pin in [self.start.driver.get(net, (None, None))] + self.start.loads.get(net, [])[:4]:
                if instance in self.places:
                    points.append(self.places[instance])
                elif instance in self.created:
                    points.append(self.created[instance][2])
        if not points:
            return None
        return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    def connect(self, instance, pin, net):
        start = self.start
        start.pins[instance][pin] = net
        if start.is_output(instance, pin):
            start.driver[net] = (instance, pin)
        else:
            start.loads[net].append((instance, pin))

    def disconnect(self, instance, pin):
        start = self.start
        net = start.pins[instance].pop(pin)
        if start.driver.get(net) == (instance, pin):
            del start.driver[net]
        else:
            start.loads[net].remove((instance, pin))
        return net

    def create(self, master, pins, near, output_net=None):
        """A new cell with its inputs on start nets; its output on output_net or a new net."""
        instance = self.name("cell")
        self.start.masters[instance] = master
        self.start.pins[instance] = {}
        cell = self.start.cells[master]
        nets = {}
        for pin, net in pins.items():
            self.connect(instance, pin, net)
            nets[pin] = net
        outputs = {}
        for pin in cell.outputs:
            net = output_net if output_net is not None and pin == cell.outputs[0] else None
            if net is None:
                net = self.name("net")
                self.new_nets.add(net)
            self.connect(instance, pin, net)
            nets[pin] = net
            outputs[pin] = net
        place = self.place_of(list(pins.values()) + ([output_net] if output_net else [])) or near
        self.created[instance] = (master, nets, place)
        return outputs

    def build(self, goal_net, depth=0):
        """A start net with the goal net's function: an existing one, or a copy of the goal's cone."""
        if goal_net in self.copies:
            return self.copies[goal_net]
        signature = self.goal.key[goal_net]
        net = self.existing(signature)
        if net is not None:
            self.copies[goal_net] = net
            return net
        if depth > 60:
            raise PatchError(f"the cone of {goal_net} is deeper than 60 cells")
        source, pin = self.goal.driver.get(goal_net, (None, None))
        if source is None or self.goal.kind(source) != "logic":
            raise PatchError(f"the goal's {goal_net} comes from {source or 'a port'} {pin}, which the start lacks")
        master = self.goal.masters[source]
        cell = self.goal.cells[master]
        inputs = {}
        for input_pin in cell.inputs:
            inputs[input_pin] = self.build(self.goal.pins[source][input_pin], depth + 1)
        self.start.cells.setdefault(master, cell)
        outputs = self.create(master, inputs, None)
        for output_pin, net in outputs.items():
            goal_output = self.goal.pins[source].get(output_pin)
            if goal_output is not None:
                self.copies[goal_output] = net
                self.index[self.goal.key[goal_output]].append(net)
        return self.copies[goal_net]

    def drive(self, net, goal_net):
        """Drive an existing start net with the goal net's function, keeping its loads and wires:
        by one more term on an input of its own driver where that serves, else by a copy."""
        if self.widen(net, goal_net):
            return
        source, pin = self.start.driver[net]
        built = self.build(goal_net)
        self.disconnect(source, pin)
        self.rewired.append((source, pin, net, None))
        built_source, built_pin = self.start.driver[built]
        if built_source in self.created and len(self.start.loads[built]) == 0:
            # The copy's last cell drives the old net itself.
            self.disconnect(built_source, built_pin)
            self.connect(built_source, built_pin, net)
            self.created[built_source][1][built_pin] = net
            self.new_nets.discard(built)
            for key, value in list(self.copies.items()):
                if value == built:
                    self.copies[key] = net
        elif built_source in self.created:
            # A second root gets a clone of the copy's last cell, not a buffer behind it.
            master, nets, _place = self.created[built_source]
            cell = self.start.cells[master]
            self.create(master, {input_pin: nets[input_pin] for input_pin in cell.inputs}, None, output_net=net)
        else:
            buffer = "BUFx4_ASAP7_75t_R"
            self.create(buffer, {"A": built}, None, output_net=net)

    def widen(self, net, goal_net):
        """Give the net's driver the goal's function by an AND or an OR of one of its inputs with a
        net of the goal's cone that the start has, so that the driver, its place and its strength stay."""
        start, goal = self.start, self.goal
        source, pin = start.driver[net]
        master = start.masters[source]
        cell = start.cells[master]
        wanted = goal.value[goal_net]
        terms = []
        for candidate in fan_in(goal, goal_net, 4):
            found = self.existing(goal.value[candidate])
            if found is not None and found not in terms:
                terms.append(found)
        inputs = {input_pin: start.pins[source][input_pin] for input_pin in cell.inputs}
        values = {input_pin: start.value[input_net] for input_pin, input_net in inputs.items()}
        choices = []
        for input_pin in cell.inputs:
            for term in terms:
                if term == inputs[input_pin]:
                    continue
                for invert_term in (False, True):
                    term_value = start.value[term] ^ (MASK if invert_term else 0)
                    for operator in ("AND", "OR"):
                        own = values[input_pin]
                        widened = own & term_value if operator == "AND" else own | term_value
                        trial = dict(values)
                        trial[input_pin] = widened
                        if cell.functions[pin](trial, MASK) == wanted:
                            depth = self.depth.get(inputs[input_pin], 0) + self.depth.get(term, 0)
                            choices.append((depth, invert_term, input_pin, term, operator))
        if not choices:
            return False
        _depth, invert_term, input_pin, term, operator = min(choices)
        near = self.places.get(source)
        if invert_term:
            term = self.create("INVx1_ASAP7_75t_R", {"A": term}, near)["Y"]
        gate = "AND2x2_ASAP7_75t_R" if operator == "AND" else "OR2x2_ASAP7_75t_R"
        widened = self.create(gate, {"A": inputs[input_pin], "B": term}, near)["Y"]
        self.disconnect(source, input_pin)
        self.connect(source, input_pin, widened)
        self.rewired.append((source, input_pin, inputs[input_pin], widened))
        print(f"eco patch: {source} ({master}) takes its {input_pin} through an {operator} with "
              f"{'the inverse of ' if invert_term else ''}{term}")
        self.widened.append({"driver": source, "pin": input_pin, "operator": operator, "term": term,
                             "inverted": invert_term})
        return True

    def add_registers(self, registers):
        """New registers of the goal, under their names, on the clock net of an old register of the
        same clock that they feed, and placed beside it. Their outputs get signatures first, so that
        the inputs of one can be built from another."""
        start, goal = self.start, self.goal
        for register in registers:
            master = goal.masters[register]
            cell = goal.cells[master]
            partner = self.clock_partner(register)
            partner_cell = start.cells[start.masters[partner]]
            clock_net = start.pins[partner][partner_cell.clock_pin]
            start.cells.setdefault(master, cell)
            start.masters[register] = master
            start.pins[register] = {}
            self.connect(register, cell.clock_pin, clock_net)
            nets = {cell.clock_pin: clock_net}
            for pin in cell.outputs:
                if pin in goal.pins[register]:
                    net = self.name("net")
                    self.new_nets.add(net)
                    self.connect(register, pin, net)
                    nets[pin] = net
            self.created[register] = (master, nets, self.places[partner])
            self.registers.append({"register": register, "beside": partner, "clock_net": clock_net})
            print(f"eco patch: new register {register} ({master}) beside {partner} on {clock_net}")
        self.refresh()
        for register in registers:
            cell = goal.cells[goal.masters[register]]
            _master, nets, place = self.created[register]
            ties = {}
            for pin in cell.inputs:
                if pin == cell.clock_pin or pin not in goal.pins[register]:
                    continue
                goal_net = goal.pins[register][pin]
                source = goal.driver.get(goal_net, (None, None))[0]
                if source is not None and re.match(r"^TIE(HI|LO)", goal.masters[source]):
                    tie = goal.masters[source]
                    if tie not in ties:
                        ties[tie] = next(iter(self.create(tie, {}, place).values()))
                    net = ties[tie]
                else:
                    net = self.beside(self.build(goal_net), place)
                self.connect(register, pin, net)
                nets[pin] = net

    def clock_partner(self, register):
        """The old register of the same clock nearest in the new register's fan-out."""
        start, goal = self.start, self.goal
        clock_net = goal.pins[register][goal.cells[goal.masters[register]].clock_pin]
        frontier, seen = [register], {register}
        while frontier:
            found, following = [], []
            for instance in frontier:
                cell = goal.cells[goal.masters[instance]]
                for pin in cell.outputs:
                    for load, _load_pin in goal.loads.get(goal.pins[instance].get(pin), []):
                        if load is None or load in seen or goal.kind(load) not in ("logic", "flop"):
                            continue
                        seen.add(load)
                        following.append(load)
                        if goal.kind(load) == "flop" and load in start.masters and \
                                goal.pins[load][goal.cells[goal.masters[load]].clock_pin] == clock_net:
                            found.append(load)
            if found:
                return min(found)
            frontier = sorted(following)
        raise PatchError(f"the new register {register} feeds no old register of its clock")

    def beside(self, net, place):
        """For an input port's net, the buffered copy whose driver stands nearest the place, since
        the port itself feeds only its input buffer."""
        start = self.start
        if start.driver.get(net, (None, None))[0] is not None:
            return net
        copies = [other for other in self.index.get(start.value[net], [])
                  if start.driver[other][0] is not None and BUFFER.match(start.masters[start.driver[other][0]])
                  and start.driver[other][0] in self.places]
        if not copies:
            raise PatchError(f"the input {net} has no buffered copy to take a new load")
        x, y = place
        return min(copies, key=lambda other: (abs(self.places[start.driver[other][0]][0] - x)
                                              + abs(self.places[start.driver[other][0]][1] - y), other))

    def sweep(self):
        """Remove the logic cells that drive nothing, until none is left."""
        removed = 0
        while True:
            dead = []
            for instance, master in self.start.masters.items():
                if self.start.kind(instance) != "logic":
                    continue
                outputs = [self.start.pins[instance].get(pin) for pin in self.start.cells[master].outputs]
                if all(net is None or not self.start.loads.get(net) for net in outputs):
                    dead.append(instance)
            if not dead:
                return removed
            for instance in dead:
                for pin in list(self.start.pins[instance]):
                    self.disconnect(instance, pin)
                del self.start.masters[instance]
                del self.start.pins[instance]
                if instance in self.created:
                    del self.created[instance]
                else:
                    self.removed.append(instance)
                removed += 1


def fan_in(netlist, net, limit):
    """Nets in the combinational fan-in of a net, up to limit cells deep."""
    seen, frontier = {net}, [net]
    for _depth in range(limit):
        following = []
        for current in frontier:
            source = netlist.driver.get(current, (None, None))[0]
            if source is None or netlist.kind(source) != "logic":
                continue
            for input_net in netlist.input_nets(source):
                if input_net not in seen:
                    seen.add(input_net)
                    following.append(input_net)
        frontier = sorted(following)
    return sorted(seen)


def class_roots(netlist, value, net):
    """Nets of the signal class of net (equal or inverted) whose driver takes no net of that class."""
    signature = value[net]
    members = {signature, MASK ^ signature}
    roots = []
    for candidate, candidate_value in value.items():
        if candidate_value not in members or candidate not in netlist.driver:
            continue
        source = netlist.driver[candidate][0]
        if source is None or netlist.kind(source) != "logic":
            roots.append(candidate)
            continue
        if not any(value.get(input_net) in members for input_net in netlist.input_nets(source)):
            roots.append(candidate)
    return roots


def compare(start_sinks, goal_sinks, start_value, goal_value, names):
    differing, missing = [], []
    for key, goal_net in goal_sinks.items():
        start_key = key
        if key[0] == "gate":
            start_key = ("gate", names.get(key[1], key[1]), "ENA")
        if start_key not in start_sinks:
            missing.append(key)
            continue
        if start_value.get(start_sinks[start_key]) != goal_value.get(goal_net):
            differing.append((start_key, key))
    return differing, missing


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def run(args):
    macros = read_lefs(KIT_LEFS + [Path(lef) for lef in args.lef])
    masters = set()
    for path in (args.start, args.goal):
        for _top, module in read_verilog(path).items():
            masters.update(master for master, _pins in module["cells"].values())
    cells = read_cells(Path(args.platform), [master for master in masters if master not in macros or "_ASAP7_75t_" in master])
    start = Netlist(args.start, args.top, cells, macros)
    goal = Netlist(args.goal, args.top, cells, macros)
    places = {name.replace("\\", ""): xy for name, xy in component_places(args.start_def).items()}
    goal.sort()
    goal_value = goal.simulate()
    patch = Patch(start, goal, places, args.prefix)
    start_value = patch.refresh()
    report = {"start": args.start, "goal": args.goal, "patterns": WIDTH}

    # 0. NEW REGISTERS
    start_flops, goal_flops = set(flops_of(start)), set(flops_of(goal))
    if start_flops - goal_flops:
        raise PatchError(f"registers only in the start: {sorted(start_flops - goal_flops)[:5]}")
    if goal_flops - start_flops:
        patch.add_registers(sorted(goal_flops - start_flops))
        start_value = patch.refresh()
    report["new_registers"] = patch.registers
    names = gate_names(start, goal)
    start_sinks, goal_sinks = sinks(start), sinks(goal)
    work = Path(args.report).parent
    examples, undecided = settle_supports(start, goal, start_sinks, goal_sinks, names, work, "start")
    if examples:
        add_examples(examples)
        goal_value = goal.simulate()
        start_value = patch.refresh()
    differing, missing = compare(start_sinks, goal_sinks, start_value, goal_value, names)
    forced = [(start_key, goal_key) for start_key, goal_key in support_differences(
        start, goal, start_sinks, goal_sinks, names) if start_key in undecided]
    differing += forced
    new_gates = sorted(key[1] for key in missing if key[0] == "gate")
    other_missing = [key for key in missing if key[0] != "gate"]
    if other_missing:
        raise PatchError(f"pins of the goal that the start lacks: {other_missing[:5]}")
    report["differing_at_start"] = len(differing)
    report["new_gates"] = new_gates
    print(f"eco patch: {len(start.masters)} start cells, {len(goal.masters)} goal cells, "
          f"{len(differing)} pins differ, new clock gates {new_gates}")
    for start_key, goal_key in differing[:12]:
        print(f"  differs: {'/'.join(start_key[1:])}")

    # 1. CLASS SUBSTITUTIONS
    substitutions = []
    for _round in range(8):
        if not differing:
            break
        support = defaultdict(int)
        goal_of = {}
        for start_key, goal_key in differing:
            start_net, goal_net = start_sinks[start_key], goal_sinks[goal_key]
            delta = start.value[start_net] ^ goal.value[goal_net]
            if delta == 0:
                continue                 # the same patterns from another support: copied below
            new_values = set()
            for net in fan_in(goal, goal_net, 12):
                if goal_value[net] not in patch.index:
                    new_values.add(goal.value[net])
                    goal_of.setdefault(goal.value[net], net)
            old_values = {start.value[net] for net in fan_in(start, start_net, 12)
                          if start.driver.get(net, (None,))[0] is not None
                          and start.kind(start.driver[net][0]) == "logic"}
            for old in old_values:
                for new in new_values:
                    if delta & (MASK ^ (old ^ new)) == 0:
                        support[(old, new)] += 1
        ranked = sorted(support.items(), key=lambda item: (-item[1], item[0]))[:6]
        best = None
        for (old, new), count in ranked:
            old_net = min(net for net in start.value if start.value[net] == old and net in start.driver)
            roots = class_roots(start, start.value, old_net)
            if not roots or any(start.driver[root][0] is None or start.kind(start.driver[root][0]) != "logic"
                                for root in roots):
                print(f"eco patch: class of {old_net} has a root that is no logic cell")
                continue
            goal_net = goal_of[new]
            overrides = {root: ((new if start.value[root] == old else MASK ^ new), goal.support[goal_net])
                         for root in roots}
            trial = start.simulate(overrides)
            trial_differing, _missing = compare(start_sinks, goal_sinks, trial, goal_value, names)
            broken = len({key for key, _ in trial_differing} - {key for key, _ in differing})
            mended = len(differing) - len(trial_differing) + broken
            print(f"eco patch: class of {old_net} ({len(roots)} roots) to the goal's {goal_net}, supported by {count} pins: "
                  f"mends {mended}, breaks {broken}")
            if broken == 0 and mended > 0 and (best is None or mended > best[0]):
                best = (mended, roots, goal_net, old)
        start.simulate()
        if best is None:
            break
        _mended, roots, goal_net, old = best
        inverse = None
        for root in roots:
            wanted = goal_net
            if start.value[root] != old:
                if inverse is None:
                    inverse = next((net for net, value in goal.value.items() if value == MASK ^ goal.value[goal_net]), None)
                if inverse is None:
                    raise PatchError(f"no goal net has the inverse of {goal_net}, wanted at {root}")
                wanted = inverse
            patch.drive(root, wanted)
            substitutions.append({"root": root, "goal_net": wanted})
        start_value = patch.refresh()
        differing, _missing = compare(start_sinks, goal_sinks, start_value, goal_value, names)
        print(f"eco patch: after re-driving {len(roots)} roots, {len(differing)} pins differ")
    report["substitutions"] = substitutions
    report["widened"] = patch.widened

    # 2. CONE COPIES
    copied = []
    for start_key, goal_key in differing:
        goal_net = goal_sinks[goal_key]
        if start_key[0] == "port":
            raise PatchError(f"output {start_key[1]} differs, and the patch does not re-drive ports")
        instance, pin = start_key[1], start_key[2]
        if start_key[0] == "gate":
            pin = start.cells[start.masters[instance]].enable_pin
        built = patch.build(goal_net)
        old = patch.disconnect(instance, pin)
        patch.connect(instance, pin, built)
        patch.rewired.append((instance, pin, old, built))
        copied.append("/".join(start_key[1:]))
    report["cones_copied"] = copied

    # 3. CLOCK GATES
    gates = []
    for gate in new_gates:
        master = goal.masters[gate]
        cell = goal.cells[master]
        pins = goal.pins[gate]
        moved = sorted(flop for flop in goal_flops if root_gate(goal, flop) == gate)
        patch.moved += moved
        old_roots = {root_gate(start, flop) for flop in moved}
        if len(old_roots) != 1:
            raise PatchError(f"the registers of {gate} sit under {sorted(map(str, old_roots))} in the start")
        beside = old_roots.pop()
        beside_cell = start.cells[start.masters[beside]]
        clock_net = start.pins[beside][beside_cell.clock_pin]
        test_net = start.pins[beside][beside_cell.test_pin]
        goal_parent = goal.pins[gate][cell.clock_pin]
        if goal.driver.get(goal_parent, (None, None))[0] is not None and \
                goal.kind(goal.driver[goal_parent][0]) == "gate":
            raise PatchError(f"{gate} hangs under another gate in the goal")
        enable = patch.build(pins[cell.enable_pin])
        start.masters[gate] = master
        start.pins[gate] = {}
        branch = f"eco_{gate.replace('.', '_')}_clk"
        patch.connect(gate, cell.clock_pin, clock_net)
        patch.connect(gate, cell.enable_pin, enable)
        patch.connect(gate, cell.test_pin, test_net)
        patch.connect(gate, cell.outputs[0], branch)
        patch.new_nets.add(branch)
        patch.created[gate] = (master, dict(start.pins[gate]), places[beside])
        cuts = clock_cuts(start, set(moved), beside)
        twins = {}                   # old clock buffer: its twin's output net
        beside_output = start.pins[beside][beside_cell.outputs[0]]

        def twin(net):
            """The branch's net that stands for an old net of the gate beside's branch."""
            if net == beside_output:
                return branch
            source = start.driver[net][0]
            if source not in twins:
                parent = twin(start.input_nets(source)[0])
                output = f"{branch}_{len(twins) + 1}"
                patch.new_nets.add(output)
                patch.clock_nets.add(output)
                master = start.masters[source]
                instance = patch.name("clock")
                start.masters[instance] = master
                start.pins[instance] = {}
                patch.connect(instance, "A", parent)
                patch.connect(instance, "Y", output)
                patch.created[instance] = (master, {"A": parent, "Y": output}, places[source])
                patch.branch_buffers.append(instance)
                twins[source] = output
            return twins[source]

        for instance, pin in cuts:
            old = start.pins[instance][pin]
            net = twin(old)
            patch.disconnect(instance, pin)
            patch.connect(instance, pin, net)
            patch.rewired.append((instance, pin, old, net))
        patch.clock_nets.add(branch)
        gates.append({"gate": gate, "beside": beside, "registers": len(moved), "cut_pins": [f"{i}/{p}" for i, p in cuts],
                      "twin_buffers": {old: net for old, net in sorted(twins.items())},
                      "branch": branch, "clock_net": clock_net})
        print(f"eco patch: new gate {gate} beside {beside} takes {len(moved)} registers at {len(cuts)} pins, "
              f"through twins of {len(twins)} of its branch's buffers")
    report["clock_gates"] = gates

    # 4. SWEEP AND CHECK
    patch.sweep()
    start_value = patch.refresh()
    names = gate_names(start, goal)
    start_sinks = sinks(start)
    differing, missing = compare(start_sinks, goal_sinks, start_value, goal_value, names)
    late_examples, late_undecided = settle_supports(start, goal, start_sinks, goal_sinks, names, work, "patched")
    if late_examples or late_undecided:
        raise PatchError(f"the solver finds {len(late_examples)} pins of the patched netlist different from the goal "
                         f"and leaves {len(late_undecided)} undecided")
    chains = [flop for flop in goal_flops if root_gate(goal, flop) != root_gate(start, flop)]
    report.update({"differing_at_end": len(differing), "missing_at_end": [list(key) for key in missing],
                   "root_gates_differing": len(chains), "cells_added": len(patch.created),
                   "cells_removed": len(patch.removed), "removed": sorted(patch.removed),
                   "added": {name: entry[0] for name, entry in sorted(patch.created.items())}})
    print(f"eco patch: {len(patch.created)} cells added, {len(patch.removed)} swept, {len(differing)} pins differ, "
          f"{len(missing)} pins missing, {len(chains)} registers under another root gate")
    write_edits(Path(args.edits), patch)
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    if differing or missing or chains:
        for start_key, _goal_key in differing[:10]:
            print(f"  still differs: {'/'.join(start_key[1:])}")
        raise PatchError("the patched netlist still differs from the goal")
    print("PASS eco patch")


def clock_cuts(netlist, moved, beside):
    """Clock pins where the old branch below the gate beside serves only moved registers."""
    below = defaultdict(set)        # net: registers it clocks, through buffers and gates
    def registers_of(net):
        if net in below:
            return below[net]
        found = set()
        for instance, _pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            kind = netlist.kind(instance)
            master = netlist.masters[instance]
            if kind == "flop":
                found.add(instance)
            elif kind == "gate" or BUFFER.match(master) or INVERTER.match(master):
                for output in netlist.cells[master].outputs:
                    if output in netlist.pins[instance]:
                        found |= registers_of(netlist.pins[instance][output])
            else:
                found.add(instance)
        below[net] = found
        return found
    cell = netlist.cells[netlist.masters[beside]]
    top = netlist.pins[beside][cell.outputs[0]]
    cuts = []
    def walk(net):
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            master = netlist.masters[instance]
            kind = netlist.kind(instance)
            if kind == "flop":
                served = {instance}
            else:
                output = netlist.cells[master].outputs[0] if master in netlist.cells else None
                served = registers_of(netlist.pins[instance][output]) if output else {instance}
            if served and served <= moved:
                cuts.append((instance, pin))
            elif served & moved:
                if kind == "flop" or master not in netlist.cells:
                    continue
                walk(netlist.pins[instance][netlist.cells[master].outputs[0]])
    registers_of(top)
    walk(top)
    return sorted(cuts)


def component_places(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise PatchError(f"{path} has no components")
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1), re.M):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


def write_edits(path, patch):
    """Tcl for the layout script: procs eco_create, eco_connect, eco_disconnect, eco_remove, eco_net."""
    lines = ["# Written by scripts/eco_patch.py: the functional patch of the ECO, in database names.",
             "set ::eco_moved_registers {" + " ".join("{" + escaped(name) + "}" for name in patch.moved) + "}",
             "set ::eco_branch_buffers {" + " ".join("{" + escaped(name) + "}" for name in patch.branch_buffers) + "}",
             "proc eco_apply {} {"]
    for net in sorted(patch.new_nets):
        lines.append(f"eco_net {{{net}}}" + (" CLOCK" if net in patch.clock_nets else ""))
    for instance, (master, _nets, place) in sorted(patch.created.items()):
        x, y = place
        lines.append(f"eco_create {{{escaped(instance)}}} {master} {x} {y}")
    for instance, pin, _old, _new in patch.rewired:
        if instance in patch.created or instance in patch.removed:
            continue
        lines.append(f"eco_disconnect {{{escaped(instance)}}} {pin}")
    for instance in patch.removed:
        lines.append(f"eco_remove {{{escaped(instance)}}}")
    for instance, (_master, nets, _place) in sorted(patch.created.items()):
        for pin, net in sorted(nets.items()):
            lines.append(f"eco_connect {{{escaped(instance)}}} {pin} {{{escaped(net)}}}")
    done = set()
    for instance, pin, _old, new in patch.rewired:
        if instance in patch.created or instance in patch.removed or new is None or (instance, pin) in done:
            continue
        net = patch.start.pins[instance].get(pin)
        if net is not None:
            lines.append(f"eco_connect {{{escaped(instance)}}} {pin} {{{escaped(net)}}}")
            done.add((instance, pin))
    lines.append("}")
    path.write_text("\n".join(lines[:4] + ["  " + line for line in lines[4:-1]] + lines[-1:]) + "\n")


if __name__ == "__main__":
    sys.exit(main())
