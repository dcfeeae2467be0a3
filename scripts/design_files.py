import gzip
import re
from pathlib import Path

# KIT
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
KIT_LEFS = [PLATFORM / "lef/asap7_tech_1x_201209.lef",
            *(PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
            PLATFORM / "lef/fakeram7_64x256.lef"]
SRAM_MASTER = "fakeram7_64x256"
TILE_MASTER = "pdec_tile"
TILE_COUNT = 8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(S?DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")


class InputError(Exception):
    pass


def text_of(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


# LEF
def read_lefs(paths):
    """{macro: {"class", "size", "pins": {pin: direction}}} of every LEF given."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in text_of(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros[words[1]] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return macros


def area(macros, master):
    width, height = macros[master]["size"]
    return width * height


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


# VERILOG NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[(){},;.\[\]:]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_verilog(path):
    """{module: {"ports": {name: direction}, "cells": {instance: (master, {pin: [net, ...]})}}}.
    Escaped names lose their backslash, and bus ports are listed bit by bit."""
    modules = {}
    stream = tokens(text_of(path))
    for token in stream:
        if token != "module":
            continue
        name = next(stream)
        module = modules[name] = {"ports": {}, "cells": {}}
        for token in stream:
            if token == ";":
                break
        statement = []
        for token in stream:
            if token == "endmodule":
                break
            statement.append(token)
            if token == ";" and not open_brackets(statement):
                add_statement(module, statement)
                statement = []
    if not modules:
        raise InputError(f"{path} holds no module")
    return modules


def open_brackets(statement):
    return statement.count("(") != statement.count(")")


def add_statement(module, words):
    keyword = words[0]
    if keyword in ("input", "output", "inout"):
        if words[1] == "[":
            high, low = int(words[2]), int(words[4])
            names = [word for word in words[6:-1] if word != ","]
            for name in names:
                for bit in range(min(high, low), max(high, low) + 1):
                    module["ports"][f"{name}[{bit}]"] = keyword
        else:
            for name in words[1:-1]:
                if name != ",":
                    module["ports"][name] = keyword
    elif keyword in ("wire", "assign", "supply0", "supply1"):
        if keyword == "assign":
            raise InputError("the netlist has assign statements, which this reader does not follow")
    elif len(words) > 2 and words[2] == "(":
        master, instance = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            depth = 0
            nets = []
            index += 2
            while True:
                word = words[index]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif word not in ("{", "}", ","):
                    nets.append(word)
                index += 1
            pins[pin] = nets
            index += 1
            if words[index] == ",":
                index += 1
        module["cells"][instance] = (master, pins)


def bus_pins(pin, nets):
    """Bit names of a pin connected to a list of nets, most significant first."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


def drivers(module, macros):
    """{net: (instance, pin)} of every cell output, and (None, port) for the module's inputs."""
    found = {}
    for port, direction in module["ports"].items():
        if direction == "input":
            found[port] = (None, port)
    for instance, (master, pins) in module["cells"].items():
        if master not in macros:
            raise InputError(f"no LEF for {master} of {instance}")
        directions = macros[master]["pins"]
        for pin, nets in pins.items():
            for bit, net in bus_pins(pin, nets):
                if directions.get(pin, directions.get(bit)) == "OUTPUT":
                    found[net] = (instance, bit)
    return found


def kit_cells(module, macros):
    """Instances of standard cells, without macros or physical cells."""
    return {instance: master for instance, (master, _) in module["cells"].items()
            if macros.get(master, {}).get("class", "").startswith("CORE") and not PHYSICAL.match(master)}


# DEF
def read_def(path):
    """Units, die, rows and components of a DEF; coordinates in database units."""
    design = {"units": 1000, "die": None, "rows": [], "components": {}}
    text = text_of(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise InputError(f"{path} has no DIEAREA")
    design["die"] = tuple(map(int, die.groups()))
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        design["components"][words[1].replace("\\", "")] = (words[2], status)
    return design
