#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
TILE_UTILIZATION = 0.58
TILE_ASPECT = 1.2
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TILE_COUNT = 8
MAX_CHANNEL_UM = 10.0
CLOCK_CORNER_UM = 20.0
TILE_CHAINS = 2
SNAP_SLACK = 0.015
ORIENT_OF = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class CheckError(Exception):
    pass


# SETTINGS
def read_settings(path):
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set\s+(\S+)\s+(\{[^}]*\}|\"[^\"]*\"|\S+)", text, re.M):
        name, value = match.groups()
        settings[name] = value.strip("{}\"").strip()
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"flow settings have no {name}")
    return settings[name]


def number(settings, name):
    try:
        return float(setting(settings, name))
    except ValueError:
        raise CheckError(f"setting {name} is not a number: {settings[name]}")


# LEF
def read_lef(path, library):
    macro = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and macro is None and len(words) == 2:
            layer = words[1]
            continue
        if words[0] == "TYPE" and macro is None and words[1] == "ROUTING":
            library["layers"].append(layer)
        elif words[0] == "MACRO":
            macro = {"size": None, "class": "", "pins": {}}
            library["macros"][words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "shapes": [], "layer": None}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            pin["layer"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((pin["layer"], *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] in library["macros"]:
            macro = pin = None
    return library


def pin_centre(macro, name):
    pin = macro["pins"].get(name)
    if not pin or not pin["shapes"]:
        raise CheckError(f"LEF pin {name} has no shape")
    _, x1, y1, x2, y2 = pin["shapes"][0]
    return (x1 + x2) / 2, (y1 + y2) / 2


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    found = sections(text)
    missing = [name for name, value in (("UNITS", units), ("DIEAREA", die), ("ROW", rows)) if not value]
    missing += [name for name in ("COMPONENTS", "PINS", "NETS") if name not in found]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": {}, "special_layers": set(), "regions": {}, "groups": {}}
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        width = int(count_x) * int(step_x) / scale
        design["rows"].append((x, y, x + width, y))

    for statement in found["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unreadable component: {statement[:60]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name] = {"master": master, "placed": bool(place),
                                      "x": int(place.group(2)) / scale if place else None,
                                      "y": int(place.group(3)) / scale if place else None,
                                      "orient": place.group(4) if place else None}

    for statement in found["PINS"]:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise CheckError(f"unreadable pin: {statement[:60]}")
        shapes = [(layer, *(int(value) / scale for value in corners))
                  for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\S+\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][match.group(1)] = {
            "net": match.group(2), "use": use.group(1) if use else "SIGNAL",
            "shapes": [(layer, *offset_rect(rect, place, scale)) for layer, *rect in shapes] if place else []}

    for statement in found["NETS"]:
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unreadable net: {statement[:60]}")
        body = re.split(r"\+\s+(?:ROUTED|USE|SOURCE|WEIGHT|FIXED|COVER|NONDEFAULTRULE)", match.group(2))[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    for statement in found.get("SPECIALNETS", []):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    for statement in found.get("REGIONS", []):
        match = re.match(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            design["regions"][match.group(1)] = tuple(int(value) / scale for value in match.groups()[1:])
    for statement in found.get("GROUPS", []):
        match = re.match(r"-\s+(\S+)(.*?)\+\s+REGION\s+(\S+)", statement, re.S)
        if match:
            design["groups"][match.group(1)] = (match.group(2).split(), match.group(3))
    return design


def offset_rect(rect, place, scale):
    x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
    x1, y1, x2, y2 = rect
    if place.group(3) not in ("N", "FN", "S", "FS"):
        raise CheckError(f"pin orientation {place.group(3)} is not handled")
    if place.group(3) in ("FN", "S"):
        x1, x2 = -x2, -x1
    if place.group(3) in ("S", "FS"):
        y1, y2 = -y2, -y1
    return x + x1, y + y1, x + x2, y + y2


# GEOMETRY
def box(design, library, name):
    component = design["components"][name]
    width, height = library["macros"][component["master"]]["size"]
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def place_point(design, library, name, point):
    component = design["components"][name]
    width, height = library["macros"][component["master"]]["size"]
    x, y = point
    if component["orient"] in ("FN", "S"):
        x = width - x
    if component["orient"] in ("S", "FS"):
        y = height - y
    return component["x"] + x, component["y"] + y


def overlaps(first, second, slack=1e-6):
    return (first[0] < second[2] - slack and second[0] < first[2] - slack
            and first[1] < second[3] - slack and second[1] < first[3] - slack)


def row_height(design):
    heights = sorted({row[1] for row in design["rows"]})
    if len(heights) < 2:
        raise CheckError("fewer than two rows")
    return heights[1] - heights[0]


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height(design))


def cells(design, library, kind=("CORE",)):
    return [name for name, component in design["components"].items()
            if library["macros"].get(component["master"], {}).get("class", "").split()[:1] == list(kind)]


def layer_index(library, layer):
    if layer not in library["layers"]:
        raise CheckError(f"unknown layer {layer}")
    return library["layers"].index(layer)


# CONNECTIVITY
class Netlist:
    def __init__(self, design, library):
        self.design, self.library = design, library
        self.net_of = {}
        self.ports = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                else:
                    self.net_of[(component, pin)] = net

    def direction(self, component, pin):
        master = self.library["macros"].get(self.design["components"][component]["master"])
        if not master or pin not in master["pins"]:
            raise CheckError(f"no LEF pin {pin} on {component}")
        return master["pins"][pin]["direction"]

    def master(self, component):
        return self.design["components"][component]["master"]

    def driver(self, net):
        for component, pin in self.design["nets"].get(net, []):
            if component != "PIN" and self.direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def port_net(self, port):
        for net, ports in self.ports.items():
            if port in ports:
                return net
        return None

    def is_buffer(self, component):
        return re.match(r"(BUF|INV|HB)", self.master(component)) is not None

    def clock_domain(self, net, depth=0):
        while net and depth < 64:
            if net in self.ports:
                return self.ports[net][0]
            driver = self.driver(net)
            if not driver:
                return None
            component, pin = driver
            if self.master(component).startswith("ICG"):
                net = self.net_of.get((component, "CLK"))
            elif self.is_buffer(component):
                net = self.net_of.get((component, "A"))
            else:
                return None
            depth += 1
        return None

    def reaches(self, net, components, prefix, depth=0):
        """Pins of the components, by name prefix, that a net reaches through buffers."""
        found = []
        for component, pin in self.design["nets"].get(net, []):
            if component in components and pin.startswith(prefix):
                found.append((component, pin))
            elif component != "PIN" and pin == "A" and self.is_buffer(component) and depth < 64:
                found += self.reaches(self.net_of.get((component, "Y")), components, prefix, depth + 1)
        return found

    def following(self, net, end_port):
        """Scan inputs and the end port that a net reaches through buffers."""
        seen, inputs, reached, todo = set(), [], False, [(net, 0)]
        while todo:
            net, depth = todo.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            reached |= end_port in self.ports.get(net, [])
            for component, pin in self.design["nets"].get(net, []):
                if component == "PIN":
                    continue
                if pin == "SI":
                    inputs.append(component)
                elif self.is_buffer(component) and pin == "A" and depth < 64:
                    todo.append((self.net_of.get((component, "Y")), depth + 1))
        return inputs, reached


def trace_chain(netlist, index):
    start = netlist.port_net(f"scan_in[{index}]")
    if start is None:
        raise CheckError(f"scan_in[{index}] drives nothing")
    end_port = f"scan_out[{index}]"
    chain, net = [], start
    while True:
        inputs, reached = netlist.following(net, end_port)
        if reached and not inputs:
            return chain
        if len(inputs) != 1:
            raise CheckError(f"chain {index} forks or breaks after {len(chain)} flops ({len(inputs)} scan inputs on {net})")
        flop = inputs[0]
        if flop in chain:
            raise CheckError(f"chain {index} loops at {flop}")
        chain.append(flop)
        net = netlist.net_of.get((flop, "QN"))
        if net is None:
            raise CheckError(f"chain {index} ends at {flop}, whose QN is open")


def trace_segment(netlist, index, tiles):
    """The top's flops from scan_in[index] to the tile scan input that they lead to."""
    net = netlist.port_net(f"scan_in[{index}]")
    if net is None:
        raise CheckError(f"scan_in[{index}] drives nothing")
    segment = []
    while True:
        pins = netlist.reaches(net, tiles, "scan_in")
        inputs, _reached = netlist.following(net, "")
        if pins and not inputs and len(pins) == 1:
            return segment, pins[0]
        if len(inputs) != 1 or pins:
            raise CheckError(f"chain {index} forks or breaks after {len(segment)} top flops "
                             f"({len(inputs)} scan inputs and {len(pins)} tile pins on {net})")
        flop = inputs[0]
        if flop in segment:
            raise CheckError(f"chain {index} loops at {flop}")
        segment.append(flop)
        net = netlist.net_of.get((flop, "QN"))
        if net is None:
            raise CheckError(f"chain {index} ends at {flop}, whose QN is open")


# REPORT
class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def guard(self, name, function):
        try:
            function()
        except CheckError as error:
            self.check(name, False, str(error))


def check_layers(report, library, settings, name, top_layer):
    low, high = setting(settings, name).split()
    ok = layer_index(library, low) >= layer_index(library, "M1") and layer_index(library, high) <= layer_index(library, top_layer)
    report.check("routing layers", ok, f"signal routing {low} to {high}, allowed M1 to {top_layer}")


def check_scan(report, design, library, settings, level):
    netlist = Netlist(design, library)
    spec = setting(settings, f"scan_chains(pdec_{level})").split()
    chains = dict(zip(map(int, spec[0::2]), spec[1::2]))
    flops = {name for name in cells(design, library) if netlist.master(name).startswith("SDF")}
    plain = [name for name in cells(design, library) if re.match(r"DFF[HL]QN", netlist.master(name))]
    report.check("scan flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops left")
    on_chains = set()
    for index, domain in chains.items():
        def one(index=index, domain=domain):
            chain = trace_chain(netlist, index)
            domains = {netlist.clock_domain(netlist.net_of.get((flop, "CLK"))) for flop in chain}
            report.check(f"scan chain {index}", chain and domains == {domain},
                         f"{len(chain)} flops from scan_in[{index}] to scan_out[{index}], clocks {sorted(map(str, domains))}")
            on_chains.update(chain)
        report.guard(f"scan chain {index}", one)
    if level == "tile":
        missing = flops - on_chains
        report.check("scan complete", not missing, f"{len(on_chains)} of {len(flops)} scan flops on a chain" +
                     (f", missing {sorted(missing)[:3]}" if missing else ""))
    return netlist, on_chains


# TILE
def check_tile(report, design, library, settings, netlist_path):
    report.check("utilization target", number(settings, "tile_utilization") == TILE_UTILIZATION,
                 f"settings {settings['tile_utilization']}, target {TILE_UTILIZATION}")
    report.check("aspect target", number(settings, "tile_aspect") == TILE_ASPECT,
                 f"settings {settings['tile_aspect']}, target {TILE_ASPECT}")
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    aspect = height / width
    report.check("outline", abs(aspect / TILE_ASPECT - 1) < 0.01,
                 f"{width:.3f} x {height:.3f} um, height over width {aspect:.3f}")
    core = core_box(design)
    core_area = sum((row[2] - row[0]) for row in design["rows"]) * row_height(design)
    if netlist_path:
        text = Path(netlist_path).read_text()
        masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
        area = sum(library["macros"][master]["size"][0] * library["macros"][master]["size"][1]
                   for master in masters if master in library["macros"])
        start = area / core_area
        report.check("starting utilization", TILE_UTILIZATION - SNAP_SLACK <= start <= TILE_UTILIZATION + 0.001,
                     f"{100 * start:.1f}% of the core from {area:.1f} um2 of synthesized cells")
    placed_area = sum(library["macros"][design["components"][name]["master"]]["size"][0] *
                      library["macros"][design["components"][name]["master"]]["size"][1]
                      for name in cells(design, library) + cells(design, library, ("CORE", "WELLTAP")))
    unplaced = [name for name, component in design["components"].items() if not component["placed"]]
    outside = [name for name in cells(design, library) if design["components"][name]["placed"]
               and not inside(box(design, library, name), core)]
    report.check("placement", not unplaced and not outside,
                 f"{100 * placed_area / core_area:.1f}% placed utilization, {len(unplaced)} unplaced, "
                 f"{len(outside)} outside the core")

    pin_layers = setting(settings, "tile_pin_layers").split()
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal.items()
                if not pin["shapes"] or any(abs(shape[3] - x2) > 1e-3 or shape[0] not in pin_layers for shape in pin["shapes"])]
    report.check("pin side", signal and not off_edge,
                 f"{len(signal) - len(off_edge)} of {len(signal)} pins on the east edge on {'/'.join(pin_layers)}" +
                 (f", not {off_edge[:4]}" if off_edge else ""))

    sram = library["macros"].get(setting(settings, "sram_master"))
    if sram is None:
        raise CheckError("no SRAM LEF")
    pairs = setting(settings, "tile_mem_pins").split()
    offsets = []
    for port, sram_pin in zip(pairs[0::2], pairs[1::2]):
        for name, pin in signal.items():
            index = re.fullmatch(re.escape(port) + r"(\[\d+\])?", name)
            if index and pin["shapes"]:
                tile_y = (pin["shapes"][0][2] + pin["shapes"][0][4]) / 2
                offsets.append(tile_y - pin_centre(sram, sram_pin + (index.group(1) or ""))[1])
    spread = max(offsets) - min(offsets) if offsets else 1
    fits = offsets and 0 <= offsets[0] and offsets[0] + sram["size"][1] <= height
    report.check("memory pins", len(offsets) > 0 and spread < 1e-3 and fits,
                 f"{len(offsets)} mem_ pins level with the SRAM pins at an offset of "
                 f"{offsets[0] if offsets else 0:.3f} um (spread {1000 * spread:.1f} nm)")

    supply = [shape[0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]]
    report.check("supply pins", supply and set(supply) == {TILE_TOP_LAYER},
                 f"supply pins on {sorted(set(supply))}, wanted {TILE_TOP_LAYER}")
    check_layers(report, library, settings, "tile_layers", TILE_TOP_LAYER)
    high = [layer for layer in design["special_layers"] if layer_index(library, layer) > layer_index(library, TILE_TOP_LAYER)]
    report.check("grid layers", not high, f"grid on {sorted(design['special_layers'])}")
    check_scan(report, design, library, settings, "tile")


def inside(inner, outer):
    return inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


# TOP
def check_top(report, design, library, settings):
    check_layers(report, library, settings, "top_layers", TOP_TOP_LAYER)
    report.check("channel setting", number(settings, "top_tile_channel") <= MAX_CHANNEL_UM,
                 f"top_tile_channel {settings['top_tile_channel']} um, at most {MAX_CHANNEL_UM}")
    components = design["components"]
    die = design["die"]
    tiles = sorted((name for name, component in components.items() if component["master"] == "pdec_tile"),
                   key=lambda name: (components[name]["x"], components[name]["y"]))
    srams = [name for name, component in components.items() if component["master"] == setting(settings, "sram_master")]
    report.check("macro count", len(tiles) == TILE_COUNT and len(srams) == TILE_COUNT,
                 f"{len(tiles)} tiles and {len(srams)} SRAMs")
    if len(tiles) != TILE_COUNT:
        return
    unplaced = [name for name in tiles + srams if not components[name]["placed"] or not inside(box(design, library, name), die)]
    report.check("macros placed", not unplaced, f"{len(unplaced)} macros unplaced or outside the die")
    if unplaced:
        return

    columns = sorted({components[name]["x"] for name in tiles})
    west = sorted((name for name in tiles if components[name]["x"] == columns[0]), key=lambda name: components[name]["y"])
    east = sorted((name for name in tiles if components[name]["x"] == columns[-1]), key=lambda name: components[name]["y"])
    orients = {name: ORIENT_OF.get(components[name]["orient"], components[name]["orient"]) for name in tiles + srams}
    report.check("tile columns", len(columns) == 2 and len(west) == len(east) == TILE_COUNT // 2
                 and all(orients[name] == "R0" for name in west) and all(orients[name] == "MY" for name in east),
                 f"x {columns}, west {[orients[name] for name in west]}, east {[orients[name] for name in east]}")
    channels = [box(design, library, upper)[1] - box(design, library, lower)[3]
                for column in (west, east) for lower, upper in zip(column, column[1:])]
    report.check("channels", channels and all(0 < channel <= MAX_CHANNEL_UM for channel in channels),
                 f"channels between tiles {sorted(set(round(channel, 3) for channel in channels))} um")

    spine = (box(design, library, west[0])[2], box(design, library, east[0])[0])
    for tile in tiles:
        tile_box = box(design, library, tile)
        facing = [sram for sram in srams if box(design, library, sram)[1] >= tile_box[1] - 1e-6
                  and box(design, library, sram)[3] <= tile_box[3] + 1e-6
                  and spine[0] <= box(design, library, sram)[0] and box(design, library, sram)[2] <= spine[1]]
        sram = min(facing, key=lambda name: abs(box(design, library, name)[0] - tile_box[0]), default=None)
        if sram is None:
            report.check(f"SRAM of {tile}", False, "no SRAM beside it in the spine")
            continue
        west_side = tile in west
        wanted = "R0" if west_side else "MY"
        sram_master = library["macros"][components[sram]["master"]]
        tile_master = library["macros"]["pdec_tile"]
        pin_x = place_point(design, library, sram, pin_centre(sram_master, "rd_out[0]"))[0]
        sram_box = box(design, library, sram)
        toward = abs(pin_x - (sram_box[0] if west_side else sram_box[2])) < 0.1
        pairs = setting(settings, "tile_mem_pins").split()
        level = [abs(place_point(design, library, tile, pin_centre(tile_master, f"{port}[0]" if f"{port}[0]" in tile_master["pins"] else port))[1]
                     - place_point(design, library, sram, pin_centre(sram_master, f"{pin}[0]" if f"{pin}[0]" in sram_master["pins"] else pin))[1])
                 for port, pin in zip(pairs[0::2], pairs[1::2])]
        report.check(f"SRAM of {tile}", orients[sram] == wanted and toward and max(level) < 1e-3,
                     f"{sram} {orients[sram]}, pin edge {'toward' if toward else 'away from'} the tile, "
                     f"pins level within {1000 * max(level):.1f} nm")

    core = core_box(design)
    free_area = sum((row[2] - row[0]) for row in design["rows"]) * row_height(design)
    logic = cells(design, library) + cells(design, library, ("CORE", "WELLTAP"))
    logic_area = sum(library["macros"][components[name]["master"]]["size"][0] *
                     library["macros"][components[name]["master"]]["size"][1] for name in logic)
    unplaced = [name for name in logic if not components[name]["placed"]
                or not inside(box(design, library, name), core)]
    report.check("placement", not unplaced, f"{100 * logic_area / free_area:.1f}% of the free rows used, "
                 f"{len(unplaced)} cells unplaced or outside the core")

    halo = number(settings, "top_macro_halo")
    blocked = [(box(design, library, name)[0] - halo, box(design, library, name)[1] - halo,
                box(design, library, name)[2] + halo, box(design, library, name)[3] + halo) for name in tiles + srams]
    intruders = [name for name in cells(design, library) if components[name]["placed"]
                 and any(overlaps(box(design, library, name), keep) for keep in blocked)]
    report.check("keep-outs", not intruders, f"{len(intruders)} cells within {halo} um of a macro" +
                 (f", such as {intruders[:3]}" if intruders else ""))

    strays = 0
    for group, (members, region) in design["groups"].items():
        area = design["regions"].get(region)
        if area is None:
            raise CheckError(f"group {group} has no region {region}")
        strays += sum(1 for member in members if member in components and components[member]["placed"]
                      and not inside(box(design, library, member), area))
    report.check("strips", len(design["groups"]) == TILE_COUNT and strays == 0,
                 f"{len(design['groups'])} strip fences, {strays} cells outside their strip")

    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    clock = signal.get("clk", {}).get("shapes")
    report.check("clock pin", bool(clock) and min(clock[0][1], clock[0][2]) <= CLOCK_CORNER_UM
                 and (clock[0][2] <= die[1] + 1e-3 or clock[0][1] <= die[0] + 1e-3),
                 f"clk at {clock[0][1:3] if clock else None}, within {CLOCK_CORNER_UM} um of the southwest corner")
    misplaced = [name for name, pin in signal.items() if name != "clk" and
                 (not pin["shapes"] or pin["shapes"][0][2] > die[1] + 1e-3
                  or not spine[0] <= pin["shapes"][0][1] and pin["shapes"][0][3] <= spine[1])]
    report.check("pin side", not misplaced,
                 f"{len(signal) - 1 - len(misplaced)} of {len(signal) - 1} ports on the south edge of the spine "
                 f"({spine[0]:.1f} to {spine[1]:.1f} um)" + (f", not {misplaced[:4]}" if misplaced else ""))
    high = [name for name, pin in signal.items() for shape in pin["shapes"]
            if layer_index(library, shape[0]) > layer_index(library, TOP_TOP_LAYER)]
    report.check("pin layers", not high, f"{len(high)} ports above {TOP_TOP_LAYER}")

    netlist, on_chains = check_scan(report, design, library, settings, "top")
    chains = setting(settings, "scan_chains(pdec_top)").split()[0::2]
    domain, length = setting(settings, "scan_tile_segment(pdec_top)").split()
    tile_chains = [index for index in range(TILE_COUNT * TILE_CHAINS) if str(index) not in chains]
    passed = 0
    for index in tile_chains:
        def one(index=index):
            segment, pin = trace_segment(netlist, index, set(tiles))
            domains = {netlist.clock_domain(netlist.net_of.get((flop, "CLK"))) for flop in segment}
            tile, bit = pin[0], int(re.search(r"\[(\d+)\]", pin[1]).group(1))
            at = int(re.search(r"(\d+)", tile).group(1)) * TILE_CHAINS + bit
            good = len(segment) == int(length) and domains == {domain} and at == index
            report.check(f"tile chain {index}", good, f"{len(segment)} flops on {sorted(map(str, domains))} "
                         f"from scan_in[{index}] to {tile} {pin[1]}, set {length} on {domain}")
            on_chains.update(segment)
            return good
        try:
            passed += one()
        except CheckError as error:
            report.check(f"tile chain {index}", False, str(error))
    report.check("tile chains", passed == len(tile_chains), f"{passed} of {len(tile_chains)} scan inputs reach a tile")
    flops = {name for name in cells(design, library) if netlist.master(name).startswith("SDF")}
    missing = flops - on_chains
    report.check("scan complete with tiles", not missing, f"{len(on_chains)} of {len(flops)} scan flops on a chain" +
                 (f", missing {sorted(missing)[:3]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist")
    options = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(options.settings)
        platform = Path(options.platform)
        library = {"layers": [], "macros": {}}
        read_lef(platform / "lef/asap7_tech_1x_201209.lef", library)
        for vt in ("R", "L", "SL"):
            read_lef(platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef", library)
        read_lef(platform / f"lef/{setting(settings, 'sram_master')}.lef", library)
        for lef in options.lef:
            read_lef(lef, library)
        design = read_def(options.def_file)
        missing = sorted({component["master"] for component in design["components"].values()} - library["macros"].keys())
        if missing:
            raise CheckError(f"no LEF for {missing[:5]}")
        if options.level == "tile":
            check_tile(report, design, library, settings, options.netlist)
        else:
            check_top(report, design, library, settings)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report.check("input", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
