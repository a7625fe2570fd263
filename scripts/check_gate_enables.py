#!/usr/bin/env python3
"""Proof behind the shift constraints' false path on the clock gates' enables.

The shift constraints hold scan_en at 1 and leave out the hold checks of every clock gate's enable pin
(ENA). That stands if, in the routed layout that sign-off reads, every clock gate's test enable (SE) is
the scan_en port through non-inverting cells only, and if the kit's gate, with SE held at 1, passes the
clock whatever ENA does. This check proves both from the files:

1. the gate's Liberty view: every master named ICGx* is an integrated clock gate of type
   latch_posedge_precontrol, its output's state function is "CLK & IQ" and not a function of ENA, and
   its state table sets IQ to H in every row with CLK low and SE high and holds IQ in every row with CLK
   high. With SE at 1, IQ is 1 after the first low phase of the clock, and GCLK is then CLK.
2. the layout: the net on each gate's SE pin has one driver, and walking back through cells with one
   input whose Liberty function is that input or its inverse reaches the scan_en input port with an even
   number of inversions. Any other cell, a tie cell, a macro, a second or missing driver, fails.
3. the shift constraints hold scan_en at 1 by case analysis and hold the false path to the gates' ENA pins
   named by the ICGx* masters, so the proof covers exactly the pins the exception names.

Every gate found is listed with the depth of its path to the port. Anything the check cannot read fails.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
STATE_FUNCTION = re.compile(r'^\s*state_function\s*:\s*"([^"]*)"')
GATING = re.compile(r'^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?')
STATETABLE = re.compile(r'^\s*statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)')


def read_liberty(paths):
    """Cells with their pins' directions and functions, the gating type and the state table."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        pin_depth = None
        table_lines = None
        with open_text(path) as handle:
            for line in handle:
                if table_lines is not None:
                    table_lines.append(line)
                    if ";" in line:
                        text = "".join(table_lines)
                        body = re.search(r'table\s*:\s*"(.*)"', text, re.S)
                        if not body:
                            raise SystemExit(f"FAIL gate enables: unreadable state table of {cell} in {path}")
                        rows = [row.replace("\\", " ").split()
                                for row in body.group(1).replace("\n", " ").split(",") if row.strip(" \\")]
                        cells[cell]["table"] = rows
                        table_lines = None
                    continue
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"pins": {}, "gating": None, "table": None, "table_header": None,
                                   "source": str(path)}
                    pin = None
                elif cell is not None:
                    match = PIN.match(line)
                    if match:
                        pin = match.group(1)
                        cells[cell]["pins"][pin] = {"direction": None, "function": None, "state_function": None}
                        pin_depth = depth
                    elif (match := GATING.match(line)):
                        cells[cell]["gating"] = match.group(1)
                    elif (match := STATETABLE.match(line)):
                        cells[cell]["table_header"] = (match.group(1).split(), match.group(2).split())
                        table_lines = [line[match.end():]]
                        if ";" in line[match.end():]:
                            text = line[match.end():]
                            body = re.search(r'table\s*:\s*"(.*)"', text, re.S)
                            cells[cell]["table"] = [row.replace("\\", " ").split()
                                                    for row in body.group(1).split(",") if row.strip(" \\")]
                            table_lines = None
                    elif pin is not None:
                        for pattern, key in ((DIRECTION, "direction"), (FUNCTION, "function"),
                                             (STATE_FUNCTION, "state_function")):
                            match = pattern.match(line)
                            if match:
                                cells[cell]["pins"][pin][key] = match.group(1).strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and pin_depth is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= 1:
                    cell = None
    return cells


def strip_parentheses(text):
    text = text.replace(" ", "")
    while text.startswith("(") and text.endswith(")"):
        inner = text[1:-1]
        level = 0
        balanced = True
        for char in inner:
            level += {"(": 1, ")": -1}.get(char, 0)
            if level < 0:
                balanced = False
                break
        if not balanced or level:
            break
        text = inner
    return text


def one_input_polarity(cell):
    """For a cell with one signal input and one output: (input, output, inverted) or None."""
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]]["function"]
    if function is None:
        return None
    body = strip_parentheses(function)
    if body == inputs[0]:
        return inputs[0], outputs[0], False
    if body in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'"):
        return inputs[0], outputs[0], True
    return None


def check_gate_cell(name, cell):
    """Problems that keep the gate from passing the clock with SE at 1 whatever ENA does."""
    problems = []
    if cell["gating"] != "latch_posedge_precontrol":
        problems.append(f"{name}: clock_gating_integrated_cell is {cell['gating']}, not latch_posedge_precontrol")
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if outputs != ["GCLK"]:
        problems.append(f"{name}: outputs {outputs}, not GCLK alone")
    else:
        state = cell["pins"]["GCLK"]["state_function"]
        if state is None or strip_parentheses(state) not in ("CLK&IQ", "IQ&CLK"):
            problems.append(f"{name}: GCLK state function {state!r}, not CLK & IQ")
    for pin in ("CLK", "ENA", "SE"):
        if cell["pins"].get(pin, {}).get("direction") != "input":
            problems.append(f"{name}: no input pin {pin}")
    header = cell["table_header"]
    if header is None or cell["table"] is None:
        problems.append(f"{name}: no state table")
        return problems
    inputs, states = header
    if sorted(inputs) != ["CLK", "ENA", "SE"] or states != ["IQ"]:
        problems.append(f"{name}: state table over {inputs} -> {states}, not CLK ENA SE -> IQ")
        return problems
    column = {pin: index for index, pin in enumerate(inputs)}
    covered = {"L": set(), "H": set()}
    for row in cell["table"]:
        if len(row) != len(inputs) + 4 or row[len(inputs)] != ":" or row[len(inputs) + 2] != ":":
            problems.append(f"{name}: unreadable state table row {' '.join(row)}")
            continue
        clk, ena, se = row[column["CLK"]], row[column["ENA"]], row[column["SE"]]
        result = row[-1]
        if clk == "H":
            if result != "N":
                problems.append(f"{name}: with CLK high the latch does not hold ({' '.join(row)})")
            covered["H"].add((ena, se))
        elif clk == "L":
            if se in ("H", "-") and result != "H":
                problems.append(f"{name}: with CLK low and SE high IQ is {result}, not H ({' '.join(row)})")
            if se in ("H", "-"):
                for value in (("L", "H") if ena == "-" else (ena,)):
                    covered["L"].add(value)
        else:
            problems.append(f"{name}: state table row with CLK {clk} ({' '.join(row)})")
    if covered["L"] != {"L", "H"}:
        problems.append(f"{name}: the state table leaves CLK low, SE high with ENA {sorted({'L', 'H'} - covered['L'])}"
                        " undefined")
    if not covered["H"]:
        problems.append(f"{name}: the state table has no row with CLK high")
    return problems


def def_tokens(path):
    """Tokens of the COMPONENTS, PINS and NETS sections, statement by statement."""
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0] if stripped else ""
            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            statement.extend(stripped.split())
            if statement and statement[-1].endswith(";"):
                yield section, statement
                statement = []


def read_def(path):
    components, ports, nets = {}, {}, {}
    sections = set()
    for section, tokens in def_tokens(path):
        sections.add(section)
        if tokens[0] != "-":
            raise SystemExit(f"FAIL gate enables: unparsed {section} statement in {path}: {' '.join(tokens[:8])}")
        if section == "COMPONENTS":
            components[tokens[1]] = tokens[2]
        elif section == "PINS":
            direction = None
            if "DIRECTION" in tokens:
                direction = tokens[tokens.index("DIRECTION") + 1]
            ports[tokens[1]] = direction
        else:
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                    raise SystemExit(f"FAIL gate enables: unparsed connection of net {tokens[1]} in {path}")
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            nets[tokens[1]] = connections
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if missing:
        raise SystemExit(f"FAIL gate enables: {path} has no {', '.join(sorted(missing))} section")
    return components, ports, nets


def unescape(name):
    return name.replace("\\", "")


def check_sdc(path):
    text = Path(path).read_text()
    problems = []
    if not re.search(r"^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$", text, re.M):
        problems.append(f"{path}: no 'set_case_analysis 1 [get_ports scan_en]'")
    enables = re.search(r"^\s*set\s+(\w+)\s+\[get_pins\s+-of_objects\s+\[get_cells\s+-hierarchical\s+-filter\s+"
                        r"\"ref_name =~ ICGx\*\"\]\s+-filter\s+\"name == ENA\"\]\s*$", text, re.M)
    if not enables:
        problems.append(f"{path}: the clock gates' ENA pins are not named by the ICGx* masters")
    elif not re.search(rf"^\s*set_false_path\s+-hold\s+-to\s+\${enables.group(1)}\s*$", text, re.M):
        problems.append(f"{path}: no 'set_false_path -hold -to ${enables.group(1)}'")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout sign-off reads")
    parser.add_argument("--sdc", required=True, help="the shift constraints")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--report", required=True)
    parser.add_argument("liberty", nargs="+", help="Liberty files of the standard cells")
    arguments = parser.parse_args()

    problems = check_sdc(arguments.sdc)
    cells = read_liberty(arguments.liberty)
    components, ports, nets = read_def(arguments.layout)
    if ports.get(arguments.port) != "INPUT":
        problems.append(f"the layout has no input port {arguments.port}")

    masters_used = sorted(set(components.values()))
    gate_masters = [m for m in masters_used if m.startswith("ICGx")]
    for master in masters_used:
        if master in cells and cells[master]["gating"] and not master.startswith("ICGx"):
            problems.append(f"{master} is a clock gate outside the exception's ICGx* masters")
    for master in gate_masters:
        if master not in cells:
            problems.append(f"{master}: no Liberty view")
        else:
            problems.extend(check_gate_cell(master, cells[master]))

    # each instance pin to its net, and each net to its driver
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def driver(net):
        found = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    found.append(("PIN", pin))
                continue
            master = components.get(instance)
            if master is None:
                found.append((instance, pin, "unknown instance"))
                continue
            if master not in cells:
                found.append((instance, pin, f"{master} has no Liberty view"))
                continue
            direction = cells[master]["pins"].get(pin, {}).get("direction")
            if direction in ("output", "inout"):
                found.append((instance, pin))
        return found

    gates = sorted(instance for instance, master in components.items() if master.startswith("ICGx"))
    depths = {}
    for gate in gates:
        net = pin_net.get((gate, "SE"))
        if net is None:
            problems.append(f"{unescape(gate)}: SE is not connected")
            continue
        inverted = False
        path = []
        visited = set()
        while True:
            if net in visited:
                problems.append(f"{unescape(gate)}: SE path loops at net {unescape(net)}")
                break
            visited.add(net)
            drivers = driver(net)
            if len(drivers) != 1:
                problems.append(f"{unescape(gate)}: net {unescape(net)} has {len(drivers)} drivers "
                                f"{[' '.join(map(unescape, d)) for d in drivers]}")
                break
            source = drivers[0]
            if len(source) == 3:
                problems.append(f"{unescape(gate)}: net {unescape(net)} is driven by {unescape(source[0])} "
                                f"({source[2]})")
                break
            if source[0] == "PIN":
                if source[1] != arguments.port:
                    problems.append(f"{unescape(gate)}: SE comes from port {source[1]}, not {arguments.port}")
                elif inverted:
                    problems.append(f"{unescape(gate)}: SE is {arguments.port} inverted")
                else:
                    depths[gate] = len(path)
                break
            instance = source[0]
            master = components[instance]
            polarity = one_input_polarity(cells[master])
            if polarity is None or polarity[1] != source[1]:
                function = cells[master]["pins"].get(source[1], {}).get("function")
                problems.append(f"{unescape(gate)}: SE path passes {unescape(instance)} ({master}, "
                                f"{source[1]} = {function}), which is neither a buffer nor an inverter")
                break
            inverted ^= polarity[2]
            path.append(master)
            net = pin_net.get((instance, polarity[0]))
            if net is None:
                problems.append(f"{unescape(gate)}: input {polarity[0]} of {unescape(instance)} is not connected")
                break

    if not gates:
        problems.append("the layout has no ICGx* clock gate, so the exception names no pin")
    lines = [
        "Clock gates' test enables against the shift constraints' false path on their enables",
        f"layout {arguments.layout}",
        f"constraints {arguments.sdc}",
        f"Liberty {len(arguments.liberty)} files, {len(cells)} cells",
        f"gate masters {' '.join(gate_masters) if gate_masters else 'none'}",
        f"gates {len(gates)}, traced to {arguments.port} without inversion {len(depths)}",
    ]
    if depths:
        histogram = {}
        for depth in depths.values():
            histogram[depth] = histogram.get(depth, 0) + 1
        lines.append("cells between the port and SE: " +
                     ", ".join(f"{depth}: {count}" for depth, count in sorted(histogram.items())))
    lines.extend(f"problem {problem}" for problem in problems[:200])
    if len(problems) > 200:
        lines.append(f"problem ... {len(problems) - 200} more")
    verdict = "PASS" if not problems and len(depths) == len(gates) else "FAIL"
    lines.append(f"{verdict} gate enables: {len(depths)} of {len(gates)} clock gates take {arguments.port} on SE "
                 f"through buffers, {len(problems)} problems")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-(min(len(problems), 10) + 1):]) if problems else lines[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
