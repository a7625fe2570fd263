#!/usr/bin/env python3

import argparse
import concurrent.futures
import functools
import gzip
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

LEVELS = ("vcu_tile", "vcu")
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
ORIENTATIONS = ("R0", "MX", "MY", "R180")

# supplies and the layer that carries them: ogeechee-vcu specification, section Power
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = {"vcu_tile": "M6", "vcu": "M9"}

# clock ports and periods in ps: ogeechee-vcu specification, table Levels and names and section
# Clocks, resets and modes
CLOCKS = {
    ("vcu_tile", "func"): {"clk": 709},
    ("vcu_tile", "shift"): {"clk": 10000},
    ("vcu", "func"): {"clk": 709, "apb_clk": 5000},
    ("vcu", "shift"): {"clk": 10000, "apb_clk": 10000},
}

# scan_en in each mode: ogeechee-vcu specification, section Clocks, resets and modes
MODE_CONSTANTS = {"func": {"scan_en": "0"}, "shift": {"scan_en": "1"}}

# port budgets in ps as (port, direction, clock, max, min), where the first match counts
# tile: ogeechee-vcu specification, section Tile port budgets, which the tile's sign-off budgets repeat
# top: ogeechee-vcu interface specification, section Ports of vcu
BUDGETS = {
    ("vcu_tile", "func"): [
        ("scan_in", "input", "clk", 400, 50),
        ("scan_out", "output", "clk", 550, 0),
        ("*", "input", "clk", 400, 0),
        ("*", "output", "clk", 400, 0),
    ],
    ("vcu_tile", "shift"): [
        ("scan_in", "input", "clk", 2000, 50),
        ("*", "*", "clk", 2000, 0),
    ],
    ("vcu", "func"): [
        ("apb_*", "*", "apb_clk", 2000, 0),
        ("srv_rd_*", "*", "clk", 320, 0),
        ("tex_*", "*", "clk", 355, 0),
        ("scan_out", "output", "clk", 320, 0),
        ("*", "*", "clk", 284, 0),
    ],
    ("vcu", "shift"): [
        ("apb_*", "*", "apb_clk", 2000, 0),
        ("*", "*", "clk", 2000, 0),
    ],
}


# driver of every input and load of every output, in every mode: ogeechee-vcu interface specification,
# section Ports of vcu, which the tile's sign-off settings repeat
DRIVER = ("BUFx4_ASAP7_75t_L", "Y")
LOAD = 10.0

# platform views as the flow reads them, and the macros each level holds besides the standard cells
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SRAM = "fakeram_256x128"
MACROS = {"vcu_tile": (), "vcu": ("vcu_tile", SRAM)}

# cells without timing, which need a LEF alone
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


class CheckError(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


@functools.lru_cache(maxsize=None)
def glob_expression(pattern):
    # brackets are literal, as in get_ports without -regexp
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))


def glob_match(pattern, name):
    return glob_expression(pattern).fullmatch(name) is not None


def budget_for(level, mode, base, direction):
    for port, side, clock, maximum, minimum in BUDGETS[(level, mode)]:
        if glob_match(port, base) and side in ("*", direction):
            return clock, maximum, minimum
    return None


@dataclass
class Port:
    direction: str
    indices: tuple = ()
    msb: int = None
    lsb: int = None

    def bits(self, base):
        return [base] if self.msb is None and not self.indices else [f"{base}[{i}]" for i in self.indices]


def bus_range(msb, lsb):
    step = -1 if msb > lsb else 1
    return tuple(range(msb, lsb + step, step))


def split_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# lef

@dataclass
class Lef:
    name: str = None
    kind: str = None
    origin: tuple = (0.0, 0.0)
    pins: dict = field(default_factory=dict)


LEF_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
           "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE"}
LEF_MACRO = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
           "GROUNDSENSITIVITY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
           "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
           "ANTENNAMAXCUTCAR"}
LEF_SHAPES = {"LAYER", "RECT", "POLYGON", "VIA", "CLASS", "WIDTH"}


def read_lef(path):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for word in line.split("#", 1)[0].split():
            words.append((word, number))
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(words) and words[position][0] != ";":
            position += 1
        if position == len(words):
            raise CheckError(f"{path} line {words[start][1]}: statement without ';'")
        position += 1
        return [word for word, _ in words[start:position - 1]]

    # rectangles of a PORT or OBS as (layer, box), and whether it holds anything else
    def shapes(owner):
        nonlocal position
        layer = None
        found = []
        other = False
        while True:
            if position == len(words):
                raise CheckError(f"{path}: {owner} has no END")
            word, number = words[position]
            if word == "END":
                position += 1
                return found, other
            if word not in LEF_SHAPES:
                raise CheckError(f"{path} line {number}: {word} not understood in {owner}")
            parts = statement()
            if word == "LAYER":
                layer = parts[1]
            elif word == "RECT":
                found.append((layer, tuple(float(value) for value in parts[-4:])))
            elif word in ("POLYGON", "VIA"):
                other = True

    macros = []
    while position < len(words):
        word, number = words[position]
        if word == "MACRO":
            lef = Lef(name=words[position + 1][0])
            position += 2
            while True:
                if position >= len(words):
                    raise CheckError(f"{path}: MACRO {lef.name} has no END")
                word, number = words[position]
                if word == "END":
                    if words[position + 1][0] != lef.name:
                        raise CheckError(f"{path} line {number}: END {words[position + 1][0]} in MACRO {lef.name}")
                    position += 2
                    break
                if word == "PIN":
                    name = words[position + 1][0]
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "other": False}
                    while True:
                        word, number = words[position]
                        if word == "END":
                            if words[position + 1][0] != name:
                                raise CheckError(f"{path} line {number}: END {words[position + 1][0]} in PIN {name}")
                            position += 2
                            break
                        if word == "PORT":
                            position += 1
                            found, other = shapes(f"PIN {name}")
                            pin["shapes"] += found
                            pin["other"] |= other
                        elif word in LEF_PIN:
                            parts = statement()
                            if word in ("DIRECTION", "USE"):
                                pin[word.lower()] = parts[1]
                        else:
                            raise CheckError(f"{path} line {number}: {word} not understood in PIN {name}")
                    if name in lef.pins:
                        raise CheckError(f"{path}: PIN {name} appears twice")
                    lef.pins[name] = pin
                elif word == "OBS":
                    position += 1
                    shapes("OBS")
                elif word in LEF_MACRO:
                    parts = statement()
                    if word == "CLASS":
                        lef.kind = parts[1]
                    elif word == "ORIGIN":
                        lef.origin = (float(parts[1]), float(parts[2]))
                else:
                    raise CheckError(f"{path} line {number}: {word} not understood in MACRO {lef.name}")
            macros.append(lef)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (words[position][0] == "END" and words[position + 1][0] == word):
                position += 1
            position += 2
        elif word == "END" and position + 1 < len(words) and words[position + 1][0] == "LIBRARY":
            position += 2
        elif word in LEF_TOP:
            statement()
        else:
            raise CheckError(f"{path} line {number}: {word} not understood")
    return macros


def lef_ports(lef):
    ports, supplies = {}, {}
    for name, pin in lef.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin["use"]
            continue
        base, index = split_bit(name)
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"], pin["direction"])
        if index is None:
            ports[base] = Port(direction)
            continue
        port = ports.setdefault(base, Port(direction, ()))
        if port.direction != direction:
            raise CheckError(f"{base} has bits of both directions {port.direction} and {direction} in the LEF")
        port.indices = tuple(sorted(port.indices + (index,), reverse=True))
    return ports, supplies


# liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


@dataclass
class Group:
    kind: str
    arguments: list
    line: int
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)


def read_liberty(path, text=None):
    if text is None:
        text = path.read_text()
    tokens = []
    line = 1
    position = 0
    for found in LIBERTY_TOKEN.finditer(text):
        if found.start() != position:
            raise CheckError(f"{path} line {line}: character {text[position]!r} not understood")
        token = found.group()
        if not token[0].isspace() and not token.startswith("/*") and token[0] != "\\":
            tokens.append((token, line))
        line += token.count("\n")
        position = found.end()
    if position != len(text):
        raise CheckError(f"{path} line {line}: character {text[position]!r} not understood")
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        token, number = tokens[index]
        if expected is not None and token != expected:
            raise CheckError(f"{path} line {number}: {expected!r} expected, found {token!r}")
        index += 1
        return token

    def body(group):
        nonlocal index
        while True:
            token, number = tokens[index] if index < len(tokens) else (None, None)
            if token is None:
                raise CheckError(f"{path}: group {group.kind} from line {group.line} is not closed")
            if token == "}":
                index += 1
                return
            name = take()
            following = take()
            if following == ":":
                values = []
                while index < len(tokens) and tokens[index][0] != ";" and tokens[index][1] == number:
                    values.append(take())
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.attributes[name] = " ".join(value.strip('"') for value in values)
            elif following == "(":
                arguments = []
                while tokens[index][0] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, arguments, number)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                    group.attributes.setdefault(name, arguments)
            else:
                raise CheckError(f"{path} line {number}: {name} {following} not understood")

    take("library")
    take("(")
    name = take().strip('"')
    take(")")
    take("{")
    library = Group("library", [name], 1)
    body(library)
    if index != len(tokens):
        raise CheckError(f"{path} line {tokens[index][1]}: text after the library")
    return library


def liberty_cell(library, level):
    cells = [group for group in library.groups if group.kind == "cell"]
    names = [cell.arguments[0] for cell in cells]
    if names != [level]:
        raise CheckError(f"library {library.arguments[0]} holds the cells {names}, not {level} alone")
    return cells[0]


def bus_types(library, cell):
    types = {}
    for group in library.groups + cell.groups:
        if group.kind == "type":
            attributes = group.attributes
            types[group.arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    return types


def liberty_ports(library, cell):
    types = bus_types(library, cell)
    ports, supplies = {}, {}
    for group in cell.groups:
        if group.kind == "pg_pin":
            supplies[group.arguments[0]] = group.attributes.get("pg_type")
        elif group.kind == "pin":
            for name in group.arguments:
                ports[name] = Port(group.attributes.get("direction"))
        elif group.kind == "bus":
            name = group.arguments[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise CheckError(f"bus {name} has the undefined bus_type {bus_type}")
            msb, lsb = types[bus_type]
            direction = group.attributes.get("direction")
            members = set()
            for member in group.groups:
                if member.kind == "pin":
                    for bit in member.arguments:
                        own = member.attributes.get("direction", direction)
                        if own != direction:
                            raise CheckError(f"bit {bit} is {own} in the bus {name} of direction {direction}")
                        members.add(bit)
            indices = bus_range(msb, lsb)
            # a bus may leave its bits implied, but where it lists them they must fill its type
            if members and members != {f"{name}[{index}]" for index in indices}:
                ports[name] = Port(direction, tuple(sorted((split_bit(bit)[1] for bit in members), reverse=True)))
            else:
                ports[name] = Port(direction, indices, msb, lsb)
    return ports, supplies


def clock_insertion(cell, clock):
    # the range of the clock tree path arcs, early and late, in ps
    for group in cell.groups:
        if group.kind == "pin" and clock in group.arguments:
            values = {"min_clock_tree_path": [], "max_clock_tree_path": []}
            for timing in group.groups:
                kind = timing.attributes.get("timing_type")
                if timing.kind == "timing" and kind in values:
                    for table in timing.groups:
                        for text in table.attributes.get("values", []):
                            values[kind] += [float(value) for value in text.split(",") if value.strip()]
            if not values["min_clock_tree_path"] or not values["max_clock_tree_path"]:
                return None
            return min(values["min_clock_tree_path"]), max(values["max_clock_tree_path"])
    return None


def liberty_arcs(cell):
    # {bit: {(related pin, timing type)}}, with the arcs of a bus given to each of its bits
    arcs = {}

    def timings(group):
        return {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"))
                for timing in group.groups if timing.kind == "timing"}

    for group in cell.groups:
        if group.kind == "pin":
            for name in group.arguments:
                arcs.setdefault(name, set()).update(timings(group))
        elif group.kind == "bus":
            shared = timings(group)
            for member in group.groups:
                if member.kind == "pin":
                    for name in member.arguments:
                        arcs.setdefault(name, set()).update(shared | timings(member))
    return arcs


def liberty_clock_pins(cell):
    return {name for group in cell.groups if group.kind == "pin" and group.attributes.get("clock") == "true"
            for name in group.arguments}


def liberty_pins(library, cell):
    # attributes of every bit, each with those of its bus unless it gives its own
    types = bus_types(library, cell)
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.arguments:
                pins[name] = dict(group.attributes)
        elif group.kind == "bus":
            name = group.arguments[0]
            members = {bit: member.attributes for member in group.groups if member.kind == "pin"
                       for bit in member.arguments}
            if not members:
                if group.attributes.get("bus_type") not in types:
                    raise CheckError(f"bus {name} has the undefined bus_type {group.attributes.get('bus_type')}")
                members = {f"{name}[{index}]": {} for index in bus_range(*types[group.attributes["bus_type"]])}
            for bit, own in members.items():
                pins[bit] = {**group.attributes, **own}
    return pins


def liberty_units(library):
    # scale of the library's time to ps and of its capacitance to fF
    time = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)", str(library.attributes.get("time_unit", "")).strip())
    load = library.attributes.get("capacitive_load_unit")
    scales = {"ff": 1.0, "pf": 1e3}
    if not time or not isinstance(load, list) or len(load) != 2 or load[1].lower() not in scales:
        raise CheckError(f"units of {library.arguments[0]} not understood (time_unit "
                         f"{library.attributes.get('time_unit')}, capacitive_load_unit {load})")
    time_scale = float(time.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[time.group(2)]
    return time_scale, float(load[0]) * scales[load[1].lower()]


def numbers(arguments):
    if isinstance(arguments, str):
        arguments = [arguments]
    return [float(value) for text in arguments or [] for value in text.split(",") if value.strip()]


def interpolate(points, values, x):
    # linear, and beyond the table along its end segments, as timers extrapolate
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and x > points[index]:
        index += 1
    x0, x1 = points[index - 1], points[index]
    y0, y1 = values[index - 1], values[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def worst_transition(library, table, load):
    # the largest transition of a table at one load over every input transition it gives
    templates = {group.arguments[0]: group for group in library.groups if group.kind == "lu_table_template"}
    template = templates.get(table.arguments[0]) if table.arguments else None
    if template is None:
        raise CheckError(f"{table.kind} has the undefined template {table.arguments}")
    variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
    indices = [numbers(table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}"))
               for axis in (1, 2)]
    rows = [numbers(row) for row in table.attributes.get("values", [])]
    if variables == ["total_output_net_capacitance", None]:
        curves = rows
        loads = indices[0]
    elif variables == ["input_net_transition", "total_output_net_capacitance"]:
        curves = rows
        loads = indices[1]
    elif variables == ["total_output_net_capacitance", "input_net_transition"]:
        curves = [list(column) for column in zip(*rows)]
        loads = indices[0]
    else:
        raise CheckError(f"{table.kind} on {variables} not understood")
    if not curves or any(len(curve) != len(loads) for curve in curves):
        raise CheckError(f"{table.kind} does not fill its {len(loads)} loads")
    return max(interpolate(loads, curve, load) for curve in curves)


class Driver:
    def __init__(self, path, data, name, pin):
        found = re.search(rb'\n\s*cell\s*\(\s*"?' + re.escape(name.encode()) + rb'"?\s*\)\s*\{', data)
        if not found:
            raise CheckError(f"{path} has no cell {name}")
        depth = 0
        for brace in re.finditer(rb"[{}]", data[found.end() - 1:]):
            depth += 1 if brace.group() == b"{" else -1
            if depth == 0:
                break
        else:
            raise CheckError(f"{path}: cell {name} is not closed")
        first = re.search(rb"\n\s*cell\s*\(", data)
        text = data[:first.start()] + data[found.start():found.end() - 1 + brace.end()] + b"\n}\n"
        self.library = read_liberty(f"{path} (cell {name})", text.decode("latin-1"))
        self.time_scale, self.load_scale = liberty_units(self.library)
        cell = liberty_cell(self.library, name)
        tables = [table for group in cell.groups if group.kind == "pin" and pin in group.arguments
                  for timing in group.groups if timing.kind == "timing"
                  for table in timing.groups if table.kind in ("rise_transition", "fall_transition")]
        if {table.kind for table in tables} != {"rise_transition", "fall_transition"}:
            raise CheckError(f"{name} pin {pin} lacks rise or fall transition tables in {path}")
        self.tables = tables

    def transition(self, load):
        # ps into a load in fF
        return self.time_scale * max(worst_transition(self.library, table, load / self.load_scale)
                                     for table in self.tables)


def find_driver(platform, corner):
    name, pin = DRIVER
    pattern = re.compile(rb'\bcell\s*\(\s*"?' + re.escape(name.encode()) + rb'"?\s*\)')
    # the buffers' files first, to skip reading the large ones
    for path in sorted(kit_liberty(platform, corner), key=lambda path: "_INVBUF_" not in path.name):
        data = gzip.open(path).read() if path.name.endswith(".gz") else path.read_bytes()
        if pattern.search(data):
            return Driver(path, data, name, pin)
    raise CheckError(f"{name} is in none of the platform's Liberty files at {corner}")


def judge_port_limits(ports, views, drivers, rows):
    # views {(mode, corner): (library, cell, constraints)}, and rows collects the least margins of each port group
    problems = []
    for (mode, corner), (library, cell, constraints) in views.items():
        label = f"{mode} {corner}"
        time_scale, load_scale = liberty_units(library)
        pins = liberty_pins(library, cell)
        faults = {}
        for base, port in ports.items():
            row = rows.setdefault(base, {"direction": port.direction, "bits": len(port.bits(base))})
            for bit in port.bits(base):
                attributes = pins.get(bit)
                if attributes is None:
                    faults.setdefault("missing from the view", []).append(bit)
                    continue
                if port.direction in ("input", "inout"):
                    driver = constraints.drivers.get(bit, (None, None))
                    if driver[0] != DRIVER[0] or driver[1] not in (None, DRIVER[1]):
                        faults.setdefault(f"no driver {DRIVER[0]} in the SDC", []).append(bit)
                    capacitances = [float(attributes[key]) for key in ("capacitance", "rise_capacitance",
                                                                       "fall_capacitance") if key in attributes]
                    capacitances += [float(value) for key in ("rise_capacitance_range", "fall_capacitance_range")
                                     for value in attributes.get(key, [])]
                    if "max_transition" not in attributes:
                        faults.setdefault("no max_transition", []).append(bit)
                    elif float(attributes["max_transition"]) <= 0:
                        faults.setdefault("max_transition of 0 or less", []).append(bit)
                    elif not capacitances:
                        faults.setdefault("no pin capacitance", []).append(bit)
                    else:
                        limit = float(attributes["max_transition"]) * time_scale
                        capacitance = max(capacitances) * load_scale
                        transition = drivers[corner].transition(capacitance)
                        if transition > limit:
                            faults.setdefault("driven transition above max_transition", []).append(
                                f"{bit} {transition:.1f} > {limit:.1f} ps")
                        row["capacitance"] = max(row.get("capacitance", 0.0), capacitance)
                        row["transition"] = max(row.get("transition", 0.0), transition)
                        row["max_transition"] = min(row.get("max_transition", limit), limit)
                        if limit - transition < row.get("transition_margin", (float("inf"),))[0]:
                            row["transition_margin"] = (limit - transition, f"{bit} {label}", transition,
                                                        capacitance, limit)
                if port.direction in ("output", "inout"):
                    if constraints.loads.get(bit) != LOAD:
                        faults.setdefault(f"no set_load {LOAD:g} in the SDC", []).append(bit)
                    if "max_capacitance" not in attributes:
                        faults.setdefault("no max_capacitance", []).append(bit)
                        continue
                    limit = float(attributes["max_capacitance"]) * load_scale
                    if limit <= 0:
                        faults.setdefault("max_capacitance of 0 or less", []).append(bit)
                    elif limit < LOAD:
                        faults.setdefault(f"max_capacitance below {LOAD:g} fF", []).append(f"{bit} {limit:g} fF")
                    row["max_capacitance"] = min(row.get("max_capacitance", limit), limit)
                    if limit - LOAD < row.get("load_margin", (float("inf"),))[0]:
                        row["load_margin"] = (limit - LOAD, f"{bit} {label}", limit)
        for text, bits in faults.items():
            problems.append(f"{label}: {text} on {counted(len(bits), 'bit')} ({', '.join(bits[:3])})")
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in views]
    if missing:
        problems.insert(0, f"no view or constraints read for {', '.join(missing)}")
    if problems:
        return False, f"{counted(len(problems), 'problem')}: {'; '.join(problems[:6])}"
    texts = [f"{sum(row['bits'] for row in rows.values())} bits in {len(views)} views"]
    margins = [row["transition_margin"] for row in rows.values() if "transition_margin" in row]
    if margins:
        margin, place, transition, capacitance, limit = min(margins)
        highest = max(row.get("transition", 0.0) for row in rows.values())
        texts.append(f"{DRIVER[0]} drives the inputs to at most {highest:.1f} ps, least margin to max_transition "
                     f"{margin:.1f} ps ({place}, {transition:.1f} ps into {capacitance:.2f} fF against {limit:.1f} ps)")
    margins = [row["load_margin"] for row in rows.values() if "load_margin" in row]
    if margins:
        margin, place, limit = min(margins)
        texts.append(f"{LOAD:g} fF on every output, least margin to max_capacitance {margin:.2f} fF "
                     f"({place}, limit {limit:g} fF)")
    return True, "; ".join(texts)


def port_limit_table(rows):
    columns = [("group", 16), ("direction", 9), ("bits", 5), ("pin fF", 7), ("slew ps", 8), ("max_transition ps", 17),
               ("margin ps", 9), ("max_capacitance fF", 18), ("margin fF", 9)]
    lines = [" ".join(f"{title:<{width}}" if index < 2 else f"{title:>{width}}"
                      for index, (title, width) in enumerate(columns)) + "  least margin at"]
    for name, row in rows.items():
        figures = [name, row["direction"], str(row["bits"])]
        for key, digits in (("capacitance", 2), ("transition", 1), ("max_transition", 1), ("transition_margin", 1),
                            ("max_capacitance", 2), ("load_margin", 2)):
            value = row.get(key)
            value = value[0] if isinstance(value, tuple) else value
            figures.append("-" if value is None else f"{value:.{digits}f}")
        places = [row[key][1] for key in ("transition_margin", "load_margin") if key in row]
        lines.append(" ".join(f"{figure:<{width}}" if index < 2 else f"{figure:>{width}}"
                              for index, (figure, (_, width)) in enumerate(zip(figures, columns)))
                     + f"  {', '.join(places)}")
    return lines


# netlist

def read_netlist(path, level):
    modules = []
    header = None
    with open(path) as channel:
        lines = iter(channel)
        for line in lines:
            found = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if not found:
                continue
            modules.append(found.group(1))
            if found.group(1) != level or header is not None:
                continue
            text = line
            while ";" not in text:
                text += next(lines)
            head, rest = text.split(";", 1)
            names = re.search(r"\((.*)\)\s*$", head, re.S)
            if not names:
                raise CheckError(f"{path}: the header of module {level} is not understood")
            order = [name.strip() for name in names.group(1).split(",") if name.strip()]
            if any(re.search(r"\s", name) for name in order):
                raise CheckError(f"{path}: module {level} declares its ports in its header, which is not read")
            ports = {}
            statement = rest
            while len(ports) < len(order):
                while ";" not in statement:
                    statement += next(lines)
                text, statement = statement.split(";", 1)
                words = re.match(r"\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", text, re.S)
                if not words:
                    if text.strip().startswith(("wire", "reg", "supply0", "supply1", "//")):
                        continue
                    raise CheckError(f"{path}: {text.strip()[:60]!r} not understood among the ports of {level}")
                direction, msb, lsb, declared = words.groups()
                for name in [name.strip() for name in declared.split(",")]:
                    if msb is None:
                        ports[name] = Port(direction)
                    else:
                        ports[name] = Port(direction, bus_range(int(msb), int(lsb)), int(msb), int(lsb))
            if set(ports) != set(order):
                raise CheckError(f"{path}: the ports declared in {level} differ from its header")
            header = (order, ports)
    if header is None:
        raise CheckError(f"{path} has no module {level} (modules: {', '.join(modules[:5]) or 'none'})")
    return header


VERILOG_DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                        "assign", "module"}
VERILOG_INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def read_references(path):
    # instances of each cell, leaving out the modules that the netlist defines itself
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    references, modules = {}, set()
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] in VERILOG_DECLARATIONS:
            if words[0] == "module" and len(words) > 1:
                modules.add(re.match(r"[^\s(]+", words[1]).group())
            continue
        found = VERILOG_INSTANCE.match(statement)
        if not found:
            raise CheckError(f"{path}: {' '.join(statement.split())[:60]!r} not understood")
        references[found.group(1)] = references.get(found.group(1), 0) + 1
    return {name: count for name, count in references.items() if name not in modules}


def write_wrapper(path, level, order, ports):
    lines = [f"module {level}_wrapper ({', '.join(order)});"]
    for name in order:
        port = ports[name]
        width = f" [{port.msb}:{port.lsb}]" if port.msb is not None else ""
        lines.append(f"  {port.direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in order)
    lines += [f"  {level} u_{level} (", f"    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


# constraints

def tcl_commands(text, path):
    # commands as lists of words, with command substitutions kept as text
    position, line, length = 0, 1, len(text)
    while position < length:
        while position < length and text[position] in " \t\n;":
            line += text[position] == "\n"
            position += 1
        if position >= length:
            return
        if text[position] == "#":
            while position < length and text[position] != "\n":
                position += 1
            continue
        start_line = line
        words = []
        while position < length and text[position] not in "\n;":
            if text[position] in " \t":
                position += 1
                continue
            if text[position:position + 2] == "\\\n":
                position += 2
                line += 1
                continue
            start = position
            if text[position] == "{":
                depth = 0
                while True:
                    if position >= length:
                        raise CheckError(f"{path} line {start_line}: unbalanced braces")
                    depth += {"{": 1, "}": -1}.get(text[position], 0)
                    line += text[position] == "\n"
                    position += 1
                    if depth == 0:
                        break
                words.append(text[start + 1:position - 1])
                continue
            depth = 0
            quoted = text[position] == '"'
            if quoted:
                position += 1
            while position < length:
                character = text[position]
                if character == "\\":
                    position += 2
                    continue
                if character == "[":
                    depth += 1
                elif character == "]":
                    depth -= 1
                elif character == "{" and depth:
                    depth += 1
                elif character == "}" and depth:
                    depth -= 1
                elif quoted and character == '"' and depth == 0:
                    position += 1
                    break
                elif not quoted and depth == 0 and character in " \t\n;":
                    break
                line += character == "\n"
                position += 1
            word = text[start:position]
            words.append(word[1:-1] if quoted else word)
        yield start_line, words


SDC_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
                "set_propagated_clock", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
                "set_case_analysis", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                "set_clock_groups", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
                "current_design", "set_disable_timing", "group_path", "set_ideal_network", "set_input_delay",
                "set_output_delay", "set"}
DELAY_VALUE = re.compile(r"\[\s*expr\s+\{\s*(-?\d+(?:\.\d+)?)\s*([+-])\s*(\d+(?:\.\d+)?)\s*\}\s*\]")


@dataclass
class Constraints:
    clocks: dict = field(default_factory=dict)
    periods: dict = field(default_factory=dict)
    propagated: set = field(default_factory=set)
    delays: dict = field(default_factory=dict)
    constant: dict = field(default_factory=dict)
    false_paths: list = field(default_factory=list)
    drivers: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)

    def cut(self, kind, launch, capture):
        return any(kind in kinds and launch in starts and capture in ends for kinds, starts, ends in self.false_paths)


def read_sdc(path, ports):
    directions = {bit: port.direction for base, port in ports.items() for bit in port.bits(base)}
    bases = {bit: base for base, port in ports.items() for bit in port.bits(base)}
    variables = {}
    found = Constraints()

    def select(word, number):
        if word.startswith("$"):
            if variables.get(word[1:]) is None:
                raise CheckError(f"{path} line {number}: {word} holds no ports")
            return variables[word[1:]]
        inner = re.fullmatch(r"\[\s*(get_ports|all_inputs|all_outputs)\b(.*)\]", word.strip(), re.S)
        if not inner:
            raise CheckError(f"{path} line {number}: ports {word!r} not understood")
        command, rest = inner.group(1), inner.group(2).strip()
        if command == "all_inputs":
            if rest not in ("", "-no_clocks"):
                raise CheckError(f"{path} line {number}: all_inputs {rest} not understood")
            chosen = [bit for bit, direction in directions.items() if direction == "input"]
            return [bit for bit in chosen if rest == "" or bit not in found.clocks.values()]
        if command == "all_outputs":
            return [bit for bit, direction in directions.items() if direction == "output"]
        patterns = rest[1:-1].split() if rest.startswith("{") and rest.endswith("}") else rest.split()
        if not patterns or any(pattern.startswith("-") for pattern in patterns):
            raise CheckError(f"{path} line {number}: get_ports {rest} not understood")
        chosen = []
        for pattern in patterns:
            matched = [bit for bit in directions if glob_match(pattern, bit) or glob_match(pattern, bases[bit])]
            if not matched:
                raise CheckError(f"{path} line {number}: no port matches {pattern}")
            chosen += [bit for bit in matched if bit not in chosen]
        return chosen

    for number, words in tcl_commands(path.read_text(), path):
        command = words[0]
        if command not in SDC_COMMANDS:
            raise CheckError(f"{path} line {number}: {command} is no constraint of a standalone SDC")
        if command == "set":
            if len(words) != 3:
                raise CheckError(f"{path} line {number}: set {' '.join(words[1:])} not understood")
            value = words[2]
            variables[words[1]] = select(value, number) if value.startswith("[") else None
        elif command == "create_clock":
            options = dict(zip(words[1:-1:2], words[2:-1:2]))
            if set(options) - {"-name", "-period", "-waveform"}:
                raise CheckError(f"{path} line {number}: create_clock {' '.join(words[1:])} not understood")
            sources = select(words[-1], number)
            if len(sources) != 1:
                raise CheckError(f"{path} line {number}: a clock on {len(sources)} ports")
            name = options.get("-name", sources[0])
            found.clocks[name] = sources[0]
            found.periods[name] = float(options["-period"])
        elif command == "set_case_analysis":
            if len(words) != 3:
                raise CheckError(f"{path} line {number}: set_case_analysis {' '.join(words[1:])} not understood")
            value = {"zero": "0", "one": "1", "1'b0": "0", "1'b1": "1"}.get(words[1], words[1])
            for bit in select(words[2], number):
                found.constant[bit] = value
        elif command in ("set_false_path", "set_clock_groups"):
            kinds = {"max", "min"} - ({"min"} if "-setup" in words else set()) - ({"max"} if "-hold" in words else set())
            clocks = {}
            groups = []
            for option, value in zip(words[1:], words[2:]):
                named = re.fullmatch(r"\[\s*get_clocks\s+(.*?)\s*\]", value.strip(), re.S)
                names = set(named.group(1).strip("{}").split()) if named else set(value.strip("{}").split())
                if option in ("-from", "-to") and named:
                    clocks[option] = names
                elif option == "-group":
                    groups.append(names)
            if command == "set_false_path" and set(clocks) == {"-from", "-to"}:
                found.false_paths.append((kinds, clocks["-from"], clocks["-to"]))
            for group in groups:
                others = set().union(*[other for other in groups if other is not group])
                found.false_paths.append(({"max", "min"}, group, others))
        elif command == "set_driving_cell":
            options = {}
            position = 1
            while position < len(words) - 1:
                word = words[position]
                if word in ("-lib_cell", "-pin", "-library", "-from_pin", "-input_transition_rise",
                            "-input_transition_fall"):
                    options[word] = words[position + 1]
                    position += 2
                elif word in ("-rise", "-fall", "-min", "-max", "-dont_scale", "-no_design_rule"):
                    position += 1
                else:
                    raise CheckError(f"{path} line {number}: set_driving_cell {word} not understood")
            if "-lib_cell" not in options or position != len(words) - 1:
                raise CheckError(f"{path} line {number}: set_driving_cell without a cell or ports")
            for bit in select(words[-1], number):
                found.drivers[bit] = (options["-lib_cell"], options.get("-pin"))
        elif command == "set_load":
            flags = [word for word in words[1:-2] if word in ("-pin_load", "-min", "-max", "-rise", "-fall")]
            if len(words) < 3 or len(flags) != len(words) - 3:
                raise CheckError(f"{path} line {number}: set_load {' '.join(words[1:])} not understood")
            for bit in select(words[-1], number):
                found.loads[bit] = float(words[-2])
        elif command == "set_units":
            units = dict(zip(words[1::2], words[2::2]))
            if units.get("-capacitance", "fF") not in ("fF", "1fF", "1.0fF"):
                raise CheckError(f"{path} line {number}: loads in {units['-capacitance']}, not fF")
        elif command == "set_propagated_clock":
            clocks = re.fullmatch(r"\[\s*(all_clocks|get_clocks)\s*(.*?)\s*\]", words[-1].strip(), re.S)
            if len(words) != 2 or not clocks:
                raise CheckError(f"{path} line {number}: set_propagated_clock {' '.join(words[1:])} not understood")
            if clocks.group(1) == "all_clocks":
                found.propagated.update(found.clocks)
            else:
                found.propagated.update(clocks.group(2).strip("{}").split())
        elif command in ("set_input_delay", "set_output_delay"):
            side = "input" if command == "set_input_delay" else "output"
            clock = None
            kinds = []
            value = None
            target = None
            position = 1
            while position < len(words):
                word = words[position]
                if word == "-clock":
                    clock = words[position + 1]
                    position += 2
                    continue
                if word in ("-max", "-min"):
                    kinds.append(word[1:])
                elif word == "-add_delay":
                    pass
                elif word.startswith("-"):
                    raise CheckError(f"{path} line {number}: {command} {word} is not a resolved port delay")
                elif value is None:
                    value = word
                elif target is None:
                    target = word
                else:
                    raise CheckError(f"{path} line {number}: {command} has an extra word {word!r}")
                position += 1
            if clock is None or value is None or target is None:
                raise CheckError(f"{path} line {number}: {command} without clock, value or ports")
            terms = DELAY_VALUE.fullmatch(value.strip())
            if not terms:
                raise CheckError(f"{path} line {number}: delay {value} is not [expr {{BUDGET +|- LATENCY}}]")
            budget, operator, latency = float(terms.group(1)), terms.group(2), float(terms.group(3))
            for bit in select(target, number):
                if directions[bit] != side:
                    raise CheckError(f"{path} line {number}: {command} on the {directions[bit]} {bit}")
                for kind in kinds or ["max", "min"]:
                    found.delays[(bit, kind)] = (clock.strip("{}[] ").split()[-1], budget, operator, latency, number)
    return found


# platform

def kit_lefs(platform):
    return [platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]


def kit_liberty(platform, corner):
    folder = platform / "lib" / "NLDM"
    files = []
    for vt in FLAVOURS.values():
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner.upper()}_*.lib*"))
            if not found:
                raise CheckError(f"{folder} has no {group} {vt} Liberty at {corner}")
            files.append(found[0])
        files.append(folder / f"asap7sc7p5t_SEQ_{vt}_{corner.upper()}_nldm_220123.lib")
    return files


def macro_lefs(platform, handoff, level):
    views = {SRAM: platform / "lef" / f"{SRAM}.lef", "vcu_tile": handoff / "vcu_tile" / "vcu_tile.lef"}
    return {name: views[name] for name in MACROS[level]}


def macro_liberty(platform, handoff, level, mode, corner):
    views = {SRAM: platform / "lib" / "NLDM" / f"{SRAM}.lib",
             "vcu_tile": handoff / "vcu_tile" / f"vcu_tile_{mode}_{corner}.lib"}
    return {name: views[name] for name in MACROS[level]}


def judge_references(level, references, platform, handoff, lef_cells, liberty_cells):
    # lef_cells {file: {master: type}} from the placement session, liberty_cells {(mode, corner): {file: cells}}
    problems = []
    kit_masters = {}
    for path in kit_lefs(platform):
        if str(path) not in lef_cells:
            problems.append(f"no cells from {path.name}")
        kit_masters.update(lef_cells.get(str(path), {}))
    kit_cells = {}
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in liberty_cells:
                problems.append(f"no cell list from the {mode} {corner} timing session")
                continue
            cells = set()
            for path in kit_liberty(platform, corner):
                if str(path) not in liberty_cells[(mode, corner)]:
                    problems.append(f"no cells from {path.name} in the {mode} {corner} session")
                cells |= liberty_cells[(mode, corner)].get(str(path), set())
            kit_cells[(mode, corner)] = cells
    unknown, partial = [], {}
    standard, macros = 0, []
    for name, count in sorted(references.items()):
        lacking = []
        if name in MACROS[level]:
            if name not in lef_cells.get(str(macro_lefs(platform, handoff, level)[name]), {}):
                lacking.append("LEF")
            for mode in MODES:
                for corner in CORNERS:
                    liberty = macro_liberty(platform, handoff, level, mode, corner)[name]
                    if name not in liberty_cells.get((mode, corner), {}).get(str(liberty), ()):
                        lacking.append(f"{mode} {corner} Liberty")
            macros.append(f"{count} {name}")
        elif name in kit_masters or any(name in cells for cells in kit_cells.values()):
            if name not in kit_masters:
                lacking.append("LEF")
            elif not kit_masters[name].startswith(PHYSICAL_ONLY):
                lacking += [f"{mode} {corner} Liberty" for (mode, corner), cells in kit_cells.items()
                            if name not in cells]
            standard += 1
        else:
            unknown.append(f"{name} ({counted(count, 'instance')})")
        for item in lacking:
            partial.setdefault(item, []).append(name)
    if unknown:
        problems.insert(0, f"{counted(len(unknown), 'unknown cell')}: "
                           f"{', '.join(unknown[:8])}")
    for item, names in partial.items():
        problems.append(f"{counted(len(names), 'cell')} without {item} ({', '.join(names[:4])})")
    if problems:
        return False, f"{counted(len(problems), 'problem')}: {'; '.join(problems[:6])}"
    text = (f"{sum(references.values())} instances of {len(references)} cells, {standard} of them standard cells "
            f"with a LEF and Liberty at {', '.join(CORNERS)}")
    if macros:
        text += f", and {' and '.join(macros)} with the views of the set and the platform"
    return True, text


# hand-off folder

def expected_files(level, listed):
    # the parasitics come as one SPEF for every corner or one a corner, as the manifest lists them
    names = [f"{level}.{suffix}" for suffix in ("gds", "lef", "v")]
    single = [f"{level}.spef"]
    each = [f"{level}_{corner}.spef" for corner in CORNERS]
    spefs = [name for name in single + each if f"{level}/{name}" in listed]
    if spefs not in (single, each):
        raise CheckError(f"manifest.sha256 lists {', '.join(spefs) or 'no SPEF'} for {level}, "
                         f"not {single[0]} alone nor one SPEF for each of {', '.join(CORNERS)}")
    names += spefs
    for mode in MODES:
        for corner in CORNERS:
            names += [f"{level}_{mode}_{corner}.lib", f"{level}_{mode}_{corner}.sdc"]
    return [f"{level}/{name}" for name in names]


def check_manifest(handoff, levels):
    sums = {}
    for number, line in enumerate((handoff / "manifest.sha256").read_text().splitlines(), 1):
        found = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)", line)
        if not found:
            raise CheckError(f"manifest.sha256 line {number} not understood: {line!r}")
        sums[found.group(2)] = found.group(1)
    expected = [name for level in levels for name in expected_files(level, sums)]
    missing = [name for name in expected if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    if missing:
        raise CheckError(f"missing or empty: {', '.join(missing)}")
    listing = handoff / "manifest.txt"
    if not listing.is_file() or not listing.read_text().strip():
        raise CheckError("manifest.txt is missing or empty")
    unlisted = [name for name in expected if name not in sums]
    if unlisted:
        raise CheckError(f"manifest.sha256 does not list {', '.join(unlisted)}")
    wrong = []
    for name, digest in sums.items():
        path = handoff / name
        if not path.is_file():
            wrong.append(f"{name} (missing)")
            continue
        hasher = hashlib.sha256()
        with open(path, "rb") as channel:
            for block in iter(lambda: channel.read(1 << 22), b""):
                hasher.update(block)
        if hasher.hexdigest() != digest:
            wrong.append(name)
    if wrong:
        raise CheckError(f"sums differ for {', '.join(wrong)}")
    spefs = [f"{level}.spef" if f"{level}/{level}.spef" in expected else f"{level}_{{{','.join(CORNERS)}}}.spef"
             for level in levels]
    return f"{len(expected)} files present (parasitics in {' and '.join(spefs)}), {len(sums)} sums agree"


def compare_ports(reference, other, label, ordered):
    problems = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.append(f"{name} missing from {label}")
        elif name not in reference:
            problems.append(f"{name} only in {label}")
        else:
            mine, theirs = reference[name], other[name]
            if mine.direction != theirs.direction:
                problems.append(f"{name} is {theirs.direction} in {label}, {mine.direction} in the netlist")
            elif sorted(mine.indices) != sorted(theirs.indices):
                lost = sorted(set(mine.indices) - set(theirs.indices))
                extra = sorted(set(theirs.indices) - set(mine.indices))
                bits = [f"{name}[{index}] missing from {label}" for index in lost[:3]]
                bits += [f"{name}[{index}] only in {label}" for index in extra[:3]]
                if not mine.indices or not theirs.indices:
                    bits = [f"{name} is {'a bus' if theirs.indices else 'one bit'} in {label}, "
                            f"{'a bus' if mine.indices else 'one bit'} in the netlist"]
                problems += bits
            elif ordered and (mine.msb, mine.lsb) != (theirs.msb, theirs.lsb):
                problems.append(f"{name} is [{theirs.msb}:{theirs.lsb}] in {label}, [{mine.msb}:{mine.lsb}] in the netlist")
    return problems


def unread_inputs(signoff, level):
    path = signoff / f"{level}.toml"
    with open(path, "rb") as channel:
        settings = tomllib.load(channel)
    return {name for allowed in settings.get("allow", []) if allowed.get("what") == "unread_input"
            for name in allowed.get("names", [])}


# layout sessions

def run_session(arguments, work, task, level, mode=None, corner=None):
    stem = "_".join(part for part in (level, task, mode, corner) if part)
    result = work / f"{stem}.txt"
    log = work / f"{stem}.log"
    result.unlink(missing_ok=True)
    platform = arguments.platform.absolute()
    handoff = arguments.handoff.absolute()
    lefs = kit_lefs(platform) + list(macro_lefs(platform, handoff, level).values())
    libraries = []
    if task == "timing":
        libraries = kit_liberty(platform, corner) + list(macro_liberty(platform, handoff, level, mode, corner).values())
    environment = dict(os.environ, HANDOFF_CHECK_TASK=task, HANDOFF_CHECK_LEVEL=level,
                       HANDOFF_CHECK_LEFS=" ".join(str(path) for path in lefs),
                       HANDOFF_CHECK_LIBERTY=" ".join(str(path) for path in libraries),
                       HANDOFF_CHECK_FOLDER=str(arguments.handoff.resolve()),
                       HANDOFF_CHECK_PLATFORM=str(arguments.platform.resolve()),
                       HANDOFF_CHECK_WRAPPER=str((work / f"{level}_wrapper.v").resolve()),
                       HANDOFF_CHECK_RESULT=str(result.resolve()),
                       HANDOFF_CHECK_MODE=mode or "", HANDOFF_CHECK_CORNER=corner or "")
    command = shlex.split(arguments.session) + [str(Path(__file__).with_suffix(".tcl").resolve())]
    try:
        with open(log, "w") as channel:
            completed = subprocess.run(command, env=environment, cwd=work, stdout=channel,
                                       stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"no result within {arguments.timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"{command[0]} did not start: {error}")
    if completed.returncode != 0:
        tail = [line for line in log.read_text(errors="replace").splitlines() if line.strip()][-1:]
        raise CheckError(f"exit status {completed.returncode} ({' '.join(tail)[:200]}), see {log}")
    if not result.is_file():
        raise CheckError(f"no result, see {log}")
    lines = result.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{result} is incomplete")
    return lines[:-1]


def judge_placement(lines, level, expected_pins, lef):
    master = die = core = grid = None
    placed = {}
    for line in lines:
        words = line.split()
        if words[0] == "master":
            master = words[1:]
        elif words[0] == "die":
            die = [int(value) for value in words[1:]]
        elif words[0] == "core":
            core = [int(value) for value in words[1:]]
        elif words[0] == "grid":
            grid = [int(value) for value in words[1:]]
        elif words[0] == "orientation":
            placed[words[1]] = {"orient": words[2], "box": [int(value) for value in words[4:8]], "pins": {}}
        elif words[0] == "pin":
            shapes = []
            for shape in words[5:]:
                layer, box = shape.split(":")
                shapes.append((layer, [int(value) for value in box.split(",")]))
            placed[words[1]]["pins"][words[2]] = (words[3], shapes)
        else:
            raise CheckError(f"result line not understood: {line!r}")
    if master is None or die is None or core is None or grid is None:
        raise CheckError("the result lacks the master, outline or grid")
    if master[0] != level or master[1] != "BLOCK":
        raise CheckError(f"master {master[0]} of type {master[1]}, not the block {level}")
    row_x, row_y, site_width, row_height = grid[:4]
    width, height = int(master[2]), int(master[3])
    outcomes = {}
    for orientation in ORIENTATIONS:
        problems = []
        if orientation not in placed:
            outcomes[orientation] = (False, "not placed")
            continue
        entry = placed[orientation]
        x0, y0, x1, y1 = entry["box"]
        if entry["orient"] != orientation:
            problems.append(f"placed as {entry['orient']}")
        if (x1 - x0, y1 - y0) != (width, height):
            problems.append(f"box {x1 - x0} x {y1 - y0}, master {width} x {height}")
        if (x0 - row_x) % site_width or (x1 - row_x) % site_width:
            problems.append(f"x {x0} to {x1} off the {site_width} site grid")
        if (y0 - row_y) % row_height or (y1 - row_y) % row_height:
            problems.append(f"y {y0} to {y1} off the {row_height} row grid")
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            problems.append("box outside the rows of the outline")
        pins = entry["pins"]
        lost = sorted(set(expected_pins) - set(pins))
        if lost:
            problems.append(f"{counted(len(lost), 'pin')} lost ({', '.join(lost[:4])})")
        extra = sorted(set(pins) - set(expected_pins))
        if extra:
            problems.append(f"{counted(len(extra), 'pin')} not in the netlist ({', '.join(extra[:4])})")
        empty, outside, inland, supply = [], [], [], []
        stubs = {}
        for name, (kind, shapes) in pins.items():
            if not shapes:
                empty.append(name)
                continue
            lef_pin = lef.pins.get(name, {"shapes": [], "other": False})
            if len(shapes) != len(lef_pin["shapes"]) and not lef_pin["other"]:
                empty.append(f"{name} ({len(shapes)} of {len(lef_pin['shapes'])} shapes)")
            for layer, (a, b, c, d) in shapes:
                if a < x0 or b < y0 or c > x1 or d > y1 or a < die[0] or b < die[1] or c > die[2] or d > die[3]:
                    outside.append(name)
                    break
            if name in SUPPLIES:
                # The ends of supply wires at the outline are pins too and need no connection of their own,
                # so other layers count only where they reach inside.
                layer = SUPPLY_LAYER[level]
                straps = [box for own, box in shapes if own == layer
                          and max((box[2] - box[0]) / (x1 - x0), (box[3] - box[1]) / (y1 - y0)) >= 0.5]
                inside = sorted({own for own, (a, b, c, d) in shapes if own != layer
                                 and not (a == x0 or b == y0 or c == x1 or d == y1)})
                for own, _ in shapes:
                    if own != layer:
                        stubs[own] = stubs.get(own, 0) + 1
                if kind != SUPPLIES[name]:
                    supply.append(f"{name} is {kind}")
                if not straps:
                    supply.append(f"{name} has no strap across half the block on {layer}")
                if inside:
                    supply.append(f"{name} has pins away from the block edge on {', '.join(inside)}")
            elif not any(a == x0 or b == y0 or c == x1 or d == y1 for _, (a, b, c, d) in shapes):
                inland.append(name)
        for label, names in (("pins without their shapes", empty), ("pins outside the block or outline", outside),
                             ("signal pins off the block edge", inland)):
            if names:
                problems.append(f"{label}: {len(names)} ({', '.join(names[:4])})")
        if supply:
            problems.append("; ".join(supply))
        missing_supplies = sorted(set(SUPPLIES) - set(pins))
        if missing_supplies:
            problems.append(f"no supply pin {', '.join(missing_supplies)}")
        units = 1000.0
        ends = f", supply wire ends at the edge on {', '.join(sorted(stubs))}" if stubs else ""
        detail = (f"box ({x0 / units:.3f} {y0 / units:.3f}) to ({x1 / units:.3f} {y1 / units:.3f}) on the "
                  f"{site_width / units:g} x {row_height / units:g} um grid, {len(pins)} pins inside the outline, "
                  f"VDD and VSS straps on {SUPPLY_LAYER[level]}{ends}")
        outcomes[orientation] = (not problems, "; ".join(problems) if problems else detail)
    return outcomes


def crossing_cut(constraints, arcs, port, direction, kind):
    # a check that the constraints cut, as a false path between the port's clock and the clock of the arc
    if (port, kind) not in constraints.delays:
        return False
    port_clock = constraints.delays[(port, kind)][0]
    clock_of = {source: name for name, source in constraints.clocks.items()}
    if direction == "input":
        prefixes = ("setup", "recovery") if kind == "max" else ("hold", "removal")
        clocks = {clock_of.get(related) for related, timing in arcs.get(port, ()) if timing.startswith(prefixes)}
        pairs = [(port_clock, clock) for clock in clocks]
    else:
        clocks = {clock_of.get(related) for related, timing in arcs.get(port, ())
                  if timing in ("rising_edge", "falling_edge")}
        pairs = [(clock, port_clock) for clock in clocks]
    return bool(pairs) and None not in clocks and all(constraints.cut(kind, *pair) for pair in pairs)


def judge_timing(lines, clocks_expected, excused, constraints, arcs):
    clocks, slacks, setup = {}, {}, []
    for line in lines:
        words = line.split()
        if words[0] == "clock" and len(words) == 5:
            clocks[words[1]] = (float(words[2]), words[3])
        elif words[0] == "port" and len(words) == 5:
            slacks[words[1]] = (words[2], words[3], words[4])
        elif words[0] == "setup":
            setup.append(line[6:])
        else:
            raise CheckError(f"result line not understood: {line!r}")
    problems = []
    for name, period in clocks_expected.items():
        if name not in clocks:
            problems.append(f"no clock {name}")
        elif abs(clocks[name][0] - period) > 1e-3 or clocks[name][1] != name:
            problems.append(f"clock {name} of {clocks[name][0]:g} ps on {clocks[name][1]}")
    if set(clocks) - set(clocks_expected):
        problems.append(f"clocks {', '.join(sorted(set(clocks) - set(clocks_expected)))} not specified")
    worst = {"max": (None, None), "min": (None, None)}
    negative, untimed = [], []
    counts = {"unread": 0, "constant": 0, "cut": 0}
    for port, (direction, slack_max, slack_min) in slacks.items():
        if port in clocks_expected:
            continue
        for kind, text in (("max", slack_max), ("min", slack_min)):
            if text in ("INF", "-INF") or abs(float(text)) > 1e20:
                if port in excused:
                    counts["unread"] += 1
                elif port in constraints.constant:
                    counts["constant"] += 1
                elif crossing_cut(constraints, arcs, port, direction, kind):
                    counts["cut"] += 1
                else:
                    untimed.append(f"{port} {kind}")
                continue
            value = float(text)
            if worst[kind][0] is None or value < worst[kind][0]:
                worst[kind] = (value, port)
            if value < 0:
                negative.append((value, port, kind))
    if not slacks:
        problems.append("no port reported")
    if negative:
        negative.sort()
        shown = ", ".join(f"{port} {kind} {value:.1f}" for value, port, kind in negative[:4])
        problems.append(f"{counted(len(negative), 'negative port slack')} ({shown})")
    if untimed:
        problems.append(f"{counted(len(untimed), 'port check')} without a timed path ({', '.join(untimed[:4])})")
    flagged = [line for line in setup if re.search(r"unclocked|no clock|unconstrained|loop", line, re.I)]
    if flagged:
        problems.append(f"check_setup: {flagged[0]}")
    if problems:
        return False, "; ".join(problems)
    setup_text = f"setup {worst['max'][0]:.1f} ps at {worst['max'][1]}" if worst["max"][0] is not None else "no setup"
    hold_text = f"hold {worst['min'][0]:.1f} ps at {worst['min'][1]}" if worst["min"][0] is not None else "no hold"
    return True, (f"{len(slacks)} ports, worst {setup_text}, worst {hold_text}, untimed checks on "
                  f"{counts['unread']} unread inputs, {counts['constant']} constant inputs and "
                  f"{counts['cut']} crossings cut by false paths")


# constraints against the budgets

def judge_constraints(constraints, level, mode, ports, cell):
    problems = []
    expected_clocks = CLOCKS[(level, mode)]
    for name, period in expected_clocks.items():
        if constraints.clocks.get(name) != name:
            problems.append(f"no clock {name} on its port")
        elif constraints.periods.get(name) != period:
            problems.append(f"{name} period {constraints.periods.get(name):g}, not {period}")
    extra = sorted(set(constraints.clocks) - set(expected_clocks))
    if extra:
        problems.append(f"clocks {', '.join(extra)} not specified")
    ideal = sorted(set(expected_clocks) - constraints.propagated)
    if ideal:
        problems.append(f"{', '.join(ideal)} not propagated, so a timer takes the view's insertion delay off the "
                        f"clock pin and the latency terms count it twice")
    for name, value in MODE_CONSTANTS[mode].items():
        if constraints.constant.get(name) != value:
            problems.append(f"{name} is not held at {value} in {mode} mode")
    latencies = {}
    wrong, missing = {}, []
    count = 0
    for base, port in ports.items():
        if base in expected_clocks:
            if any((base, kind) in constraints.delays for kind in ("max", "min")):
                wrong.setdefault(("", "is a clock and has a port delay"), []).append(base)
            continue
        budget = budget_for(level, mode, base, port.direction)
        for bit in port.bits(base):
            for kind in ("max", "min"):
                entry = constraints.delays.get((bit, kind))
                if entry is None:
                    if bit not in constraints.constant:
                        missing.append(f"{bit} {kind}")
                    continue
                count += 1
                clock, figure, operator, latency, number = entry
                if budget is None:
                    wrong.setdefault(("", "has no budget in the specification"), []).append(bit)
                    continue
                clock_expected, maximum, minimum = budget
                target = maximum if kind == "max" else minimum
                sign = "+" if port.direction == "input" else "-"
                if clock != clock_expected or figure != target or operator != sign:
                    text = (f"{kind} {figure:g} {operator} {latency:g} on {clock}, "
                            f"specified {target} {sign} latency on {clock_expected}")
                    wrong.setdefault((f"line {number}: ", text), []).append(bit)
                latencies.setdefault((clock, kind), set()).add(latency)
    if missing:
        problems.append(f"{counted(len(missing), 'port delay')} missing ({', '.join(missing[:4])})")
    if wrong:
        shown = [f"{line}{bits[0]}{f' and {len(bits) - 1} more' if len(bits) > 1 else ''} {text}"
                 for (line, text), bits in list(wrong.items())[:3]]
        count = sum(len(bits) for bits in wrong.values())
        problems.append(f"{counted(count, 'port delay')} off the budgets ({'; '.join(shown)})")
    clock_pins = liberty_clock_pins(cell)
    for (clock, kind), values in sorted(latencies.items()):
        if len(values) > 1:
            problems.append(f"{clock} has the {kind} latencies {', '.join(f'{value:g}' for value in sorted(values))}")
            continue
        latency = next(iter(values))
        if clock not in clock_pins:
            problems.append(f"the Liberty view has no clock pin {clock}")
            continue
        insertion = clock_insertion(cell, clock)
        if insertion is None:
            problems.append(f"the Liberty view gives {clock} no insertion delay")
        elif not insertion[0] <= latency <= insertion[1]:
            problems.append(f"{clock} {kind} latency {latency:g} ps outside the view's insertion of "
                            f"{insertion[0]:g} to {insertion[1]:g} ps")
    if problems:
        return False, "; ".join(problems)
    texts = []
    for clock in sorted({clock for clock, _ in latencies}):
        late, early = (next(iter(latencies.get((clock, kind), {0.0}))) for kind in ("max", "min"))
        texts.append(f"{clock} latency {late:g} ps" if late == early else f"{clock} latency {late:g}/{early:g} ps (max/min)")
    text = ", ".join(texts)
    return True, f"{count} port delays on the specified budgets, {text}"


class Report:
    def __init__(self):
        self.items = []

    def add(self, ok, name, detail):
        self.items.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)

    def run(self, name, action):
        try:
            ok, detail = action()
        except CheckError as error:
            ok, detail = False, str(error)
        except Exception as error:
            ok, detail = False, f"{type(error).__name__}: {error}"
        self.add(ok, name, detail)
        return ok


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder as the chip's integrator reads it.")
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--work", type=Path, default=Path("build/handoff_check"),
                        help="folder for the wrappers, session results and logs")
    parser.add_argument("--session", default="openroad -no_init -no_splash -threads 1 -exit",
                        help="command that runs a Tcl file in a fresh layout session")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--signoff", type=Path, default=Path("signoff"), help="folder with the sign-off settings")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must be 1 to 4")

    report = Report()
    handoff = arguments.handoff
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    if not handoff.is_dir():
        report.add(False, "hand-off folder", f"{handoff} is not a folder")
        print("FAIL hand-off check: the folder is missing")
        return 1

    report.run("manifest", lambda: (True, check_manifest(handoff, arguments.levels)))

    # pins of every view against the netlist
    netlists, lefs, cells, libraries, sdcs, drivers = {}, {}, {}, {}, {}, {}
    platform = arguments.platform.absolute()
    for level in arguments.levels:
        folder = handoff / level
        (work / f"{level}_wrapper.v").unlink(missing_ok=True)

        def pins(level=level, folder=folder):
            order, ports = read_netlist(folder / f"{level}.v", level)
            netlists[level] = (order, ports)
            signals = {name: port for name, port in ports.items() if name not in SUPPLIES}
            write_wrapper(work / f"{level}_wrapper.v", level, [name for name in order if name in signals], signals)
            problems = [f"supply {name} is {ports[name].direction} in the netlist" for name in SUPPLIES
                        if name in ports and ports[name].direction != "inout"]
            try:
                macros = [macro for macro in read_lef(folder / f"{level}.lef") if macro.name == level]
                if len(macros) != 1:
                    raise CheckError(f"{level}.lef holds {len(macros)} macros named {level}")
                lefs[level] = macros[0]
                if macros[0].kind != "BLOCK" or macros[0].origin != (0.0, 0.0):
                    problems.append(f"LEF macro of CLASS {macros[0].kind} with ORIGIN {macros[0].origin}, "
                                    f"not a BLOCK at 0 0")
                lef_signals, lef_supplies = lef_ports(macros[0])
                problems += compare_ports(signals, lef_signals, "the LEF", ordered=False)
                if lef_supplies != SUPPLIES:
                    problems.append(f"LEF supplies {lef_supplies}, not {SUPPLIES}")
            except (CheckError, OSError, ValueError, IndexError) as error:
                problems.append(f"LEF not read: {error}")
            for mode in MODES:
                for corner in CORNERS:
                    name = f"{level}_{mode}_{corner}.lib"
                    try:
                        library = read_liberty(folder / name)
                        cell = liberty_cell(library, level)
                        lib_signals, lib_supplies = liberty_ports(library, cell)
                    except (CheckError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
                        problems.append(f"{name} not read: {error}")
                        continue
                    cells[(level, mode, corner)] = cell
                    libraries[(level, mode, corner)] = library
                    problems += compare_ports(signals, lib_signals, name, ordered=True)
                    wanted = {"VDD": "primary_power", "VSS": "primary_ground"}
                    if lib_supplies != wanted:
                        problems.append(f"{name} supplies {lib_supplies}, not {wanted}")
            if problems:
                return False, f"{counted(len(problems), 'problem')}: {'; '.join(problems[:6])}"
            bits = sum(len(port.bits(name)) for name, port in signals.items())
            return True, (f"LEF, {len(MODES) * len(CORNERS)} Liberty views and netlist agree on {len(signals)} "
                          f"ports ({bits} bits) and the supplies {', '.join(SUPPLIES)}")

        report.run(f"{level} pins", pins)

        # constraints against the budgets
        for mode in MODES:
            for corner in CORNERS:
                def constraints(level=level, mode=mode, corner=corner, folder=folder):
                    if level not in netlists:
                        raise CheckError("no port list, because the netlist was not read")
                    if (level, mode, corner) not in cells:
                        raise CheckError("no Liberty view was read")
                    ports = {name: port for name, port in netlists[level][1].items() if name not in SUPPLIES}
                    found = read_sdc(folder / f"{level}_{mode}_{corner}.sdc", ports)
                    sdcs[(level, mode, corner)] = found
                    return judge_constraints(found, level, mode, ports, cells[(level, mode, corner)])

                report.run(f"{level} {mode} {corner} constraints", constraints)

        # port slew and load against the limits of every view
        rows = {}

        def port_limits(level=level, rows=rows):
            if level not in netlists:
                raise CheckError("no port list, because the netlist was not read")
            for corner in CORNERS:
                if corner not in drivers:
                    drivers[corner] = find_driver(platform, corner)
            ports = {name: port for name, port in netlists[level][1].items() if name not in SUPPLIES}
            views = {(mode, corner): (libraries[(level, mode, corner)], cells[(level, mode, corner)],
                                      sdcs[(level, mode, corner)])
                     for mode in MODES for corner in CORNERS if (level, mode, corner) in sdcs}
            return judge_port_limits(ports, views, drivers, rows)

        report.run(f"{level} port slew and load", port_limits)
        if rows:
            print(f"  {level} port groups, least margin of every mode and corner:")
            for line in port_limit_table(rows):
                print(f"    {line}")

    # layout sessions, at most four at a time
    lef_cells = {level: {} for level in arguments.levels}
    liberty_cells = {level: {} for level in arguments.levels}
    tasks = []
    for level in arguments.levels:
        tasks.append(("place", level, None, None))
        tasks += [("timing", level, mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for task in tasks:
            level = task[1]
            if not (work / f"{level}_wrapper.v").is_file() or level not in netlists:
                futures[task] = None
                continue
            futures[task] = pool.submit(run_session, arguments, work, *task)
        for task, future in futures.items():
            kind, level, mode, corner = task
            name = f"{level} placement" if kind == "place" else f"{level} {mode} {corner} timing"
            if future is None:
                report.add(False, name, "no wrapper, because the netlist was not read")
                continue
            try:
                lines = []
                for line in future.result():
                    words = line.split() or [""]
                    if words[0] == "lef" and len(words) == 4:
                        lef_cells[level].setdefault(words[1], {})[words[2]] = words[3]
                    elif words[0] == "cell" and len(words) == 3:
                        liberty_cells[level].setdefault((mode, corner), {}).setdefault(words[1], set()).add(words[2])
                    else:
                        lines.append(line)
            except Exception as error:
                if not isinstance(error, CheckError):
                    error = f"{type(error).__name__}: {error}"
                if kind == "place":
                    for orientation in ORIENTATIONS:
                        report.add(False, f"{name} {orientation}", str(error))
                else:
                    report.add(False, name, str(error))
                continue
            if kind == "place":
                def orientations(lines=lines, level=level):
                    order, ports = netlists[level]
                    expected = [bit for name in order if name not in SUPPLIES for bit in ports[name].bits(name)]
                    if level not in lefs:
                        raise CheckError("the LEF was not read")
                    return judge_placement(lines, level, expected + list(SUPPLIES), lefs[level])

                try:
                    outcomes = orientations()
                except Exception as error:
                    outcomes = {orientation: (False, f"{type(error).__name__}: {error}") for orientation in ORIENTATIONS}
                for orientation in ORIENTATIONS:
                    ok, detail = outcomes[orientation]
                    report.add(ok, f"{name} {orientation}", detail)
            else:
                def timing(lines=lines, level=level, mode=mode, corner=corner):
                    ports = {name: port for name, port in netlists[level][1].items() if name not in SUPPLIES}
                    found = read_sdc(handoff / level / f"{level}_{mode}_{corner}.sdc", ports)
                    return judge_timing(lines, CLOCKS[(level, mode)], unread_inputs(arguments.signoff, level), found,
                                        liberty_arcs(cells[(level, mode, corner)]))

                report.run(name, timing)

    # cells of each netlist against the platform's views and the macros of the set
    for level in arguments.levels:
        def references(level=level):
            found = read_references(handoff / level / f"{level}.v")
            return judge_references(level, found, platform, handoff.absolute(), lef_cells[level],
                                    liberty_cells[level])

        report.run(f"{level} cell references", references)

    failed = report.items.count(False)
    if failed:
        print(f"FAIL hand-off check: {failed} of {len(report.items)} items failed")
        return 1
    print(f"PASS hand-off check: {len(report.items)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
