import gzip
import re
from pathlib import Path

from design_files import bus_pins

UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}
CODE_CHARACTERS = [chr(code) for code in range(33, 127)]


def open_text(path, mode="rt"):
    path = Path(path)
    return gzip.open(path, mode, compresslevel=1) if path.suffix == ".gz" else open(path, mode[0])


# HEADER
def read_header(stream):
    """{scope path: {name: (code, width, msb, lsb)}} and the time unit in seconds."""
    scope = []
    scopes = {}
    unit = None
    words = []
    for line in stream:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        keyword = words[0]
        if keyword == "$scope":
            scope.append(words[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb = width - 1, 0
            bounds = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", "".join(words[5:-1]))
            if bounds:
                msb, lsb = map(int, bounds.groups())
            scopes.setdefault(tuple(scope), {})[name] = (code, width, msb, lsb)
        elif keyword == "$timescale":
            text = "".join(words[1:-1])
            number = text.rstrip("fpnums")
            unit = float(number or 1) * UNITS[text[len(number):]]
        elif keyword == "$enddefinitions":
            return scopes, unit
        words = []
    raise ValueError("the VCD ends inside its header")


def resolve(variables, net):
    """(code, position in the value string or None) of a net of the netlist among a scope's variables."""
    found = variables.get(net)
    if found and found[1] == 1:
        return found[0], None
    bit = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if bit and bit.group(1) in variables:
        code, width, msb, lsb = variables[bit.group(1)]
        index = int(bit.group(2))
        if min(msb, lsb) <= index <= max(msb, lsb):
            return code, (msb - index if msb >= lsb else index - msb)
    return None


def pin_map(variables, module):
    """[(cell or None for a port, pin, (code, position))] of every pin of the module that the VCD carries.
    Verilator traces the netlist's nets, so each pin takes the variable of its net."""
    found = []
    missing = 0
    for port in module["ports"]:
        where = resolve(variables, port)
        if where:
            found.append((None, port, where))
        else:
            missing += 1
    for instance, (_, pins) in module["cells"].items():
        for pin, nets in pins.items():
            for bit, net in bus_pins(pin, nets):
                where = resolve(variables, net)
                if where:
                    found.append((instance, bit, where))
                elif not re.fullmatch(r"\d+'[bhd]\w+", net):
                    missing += 1
    return found, missing


# WINDOW
class Output:
    def __init__(self, path, root, pins, unit):
        self.file = open_text(path, "wt")
        self.changes = 0
        self.pins = len(pins)
        codes = {}
        scopes = {}
        for instance, pin, where in pins:
            if where not in codes:
                codes[where] = code_name(len(codes))
            scopes.setdefault(instance, []).append((pin, codes[where]))
        self.codes = codes
        self.file.write(f"$timescale {round(unit / 1e-12)}ps $end\n$scope module {root} $end\n")
        for pin, code in scopes.pop(None, []):
            self.file.write(f"$var wire 1 {code} {pin} $end\n")
        for instance, entries in scopes.items():
            self.file.write(f"$scope module {instance} $end\n")
            for pin, code in entries:
                self.file.write(f"$var wire 1 {code} {pin} $end\n")
            self.file.write("$upscope $end\n")
        self.file.write("$upscope $end\n$enddefinitions $end\n")


def code_name(number):
    name = ""
    while True:
        name += CODE_CHARACTERS[number % len(CODE_CHARACTERS)]
        number //= len(CODE_CHARACTERS)
        if not number:
            return name


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def split_window(source, outputs, start_ns, end_ns):
    """Writes one VCD of one-bit pin variables for each output over [start_ns, end_ns), values at the start first.
    outputs maps a file to (scope path of a netlist module in the source, root name, module).
    Returns {file: (value changes written, pins carried, pins without a variable)}."""
    with open_text(source) as stream:
        scopes, unit = read_header(stream)
        start, end = round(start_ns * 1e-9 / unit), round(end_ns * 1e-9 / unit)
        widths = {code: width for variables in scopes.values() for code, width, _, _ in variables.values()}
        files = {}
        missing = {}
        routes = {}
        for path, (scope, root, module) in outputs.items():
            pins, missing[path] = pin_map(scopes.get(tuple(scope), {}), module)
            files[path] = output = Output(path, root, pins, unit)
            for (code, position), new_code in output.codes.items():
                routes.setdefault(code, []).append((position, new_code, output))

        values = {}
        opened = False
        time = 0
        for line in stream:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if time >= end:
                    break
                if time > start and not opened:
                    opened = True
                    open_window(files.values(), routes, values, widths, start)
                    for output in files.values():
                        output.file.write(line)
                elif opened:
                    for output in files.values():
                        output.file.write(line)
                continue
            if first in "bB":
                value, code = line[1:].split()
                value = widen(value, widths.get(code, len(value)))
            elif first in "01xXzZ":
                value, code = first, line[1:].strip()
            else:
                continue
            targets = routes.get(code)
            if targets is None:
                continue
            if opened:
                before = values.get(code)
                for position, new_code, output in targets:
                    bit = value if position is None else value[position]
                    if before is None or (before if position is None else before[position]) != bit:
                        output.file.write(f"{bit}{new_code}\n")
                        output.changes += 1
            values[code] = value
        if time < end:
            for output in files.values():
                output.file.close()
            raise ValueError(f"the VCD stops at {time} before the window ends at {end}")
        if not opened:
            open_window(files.values(), routes, values, widths, start)
        for output in files.values():
            output.file.write(f"#{end}\n")
            output.file.close()
    return {path: (output.changes, output.pins, missing[path]) for path, output in files.items()}


def open_window(outputs, routes, values, widths, start):
    for output in outputs:
        output.file.write(f"#{start}\n")
    for code, value in values.items():
        for position, new_code, output in routes.get(code, ()):
            output.file.write(f"{value if position is None else value[position]}{new_code}\n")


# TRACE
def trace(source, wanted):
    """[(time, value)] of each wanted (scope path, net) over the whole VCD, the time unit and the last time."""
    with open_text(source) as stream:
        scopes, unit = read_header(stream)
        widths = {code: width for variables in scopes.values() for code, width, _, _ in variables.values()}
        routes = {}
        for key in wanted:
            where = resolve(scopes.get(tuple(key[0]), {}), key[1])
            if where:
                routes.setdefault(where[0], []).append((where[1], key))
        changes = {key: [] for key in wanted}
        time = 0
        for line in stream:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                continue
            if first in "bB":
                value, code = line[1:].split()
                value = widen(value, widths.get(code, len(value)))
            elif first in "01xXzZ":
                value, code = first, line[1:].strip()
            else:
                continue
            for position, key in routes.get(code, ()):
                bit = value if position is None else value[position]
                if not changes[key] or changes[key][-1][1] != bit:
                    changes[key].append((time, bit))
        return changes, unit, time
