#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("vcu_tile", "vcu")
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
GROUPS = (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold"))
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


class CheckError(Exception):
    pass


def read_slacks(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup", "hold"]:
        raise CheckError(f"{path} has no header")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise CheckError(f"{path} line {number} is not a port slack: {line!r}")
        values = []
        for word in words[2:]:
            try:
                values.append(None if word == "none" else float(word))
            except ValueError:
                raise CheckError(f"{path} line {number} has no slack: {line!r}") from None
        slacks[words[0]] = (words[1], *values)
    if not slacks:
        raise CheckError(f"{path} lists no port")
    return slacks


# Sign-off lists the worst path at each endpoint with its startpoint, so an input's paths show only where
# one of them is the worst at its endpoint. Its figures are therefore an upper bound for each input, and a
# view that reads more slack than that is more optimistic than sign-off.
def read_signoff(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    directions = {}
    rows = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "port" and len(words) >= 6:
            if words[5] != "1":
                directions[words[1]] = words[2]
        elif words[0] == "slack":
            if len(words) != 7 or words[1] not in ("max", "min"):
                raise CheckError(f"{path} line {number} is not a slack: {line!r}")
            try:
                slack = float(words[4]) * 1000.0
            except ValueError:
                raise CheckError(f"{path} line {number} has no slack: {line!r}") from None
            rows.append((words[1], words[3] == "1", slack, words[5], words[6]))
        elif words[0] == "end":
            ended = True
    if not ended or not rows or not directions:
        raise CheckError(f"{path} is incomplete: no end, slack or port lines")
    slacks = {}
    for side, at_port, slack, endpoint, startpoint in rows:
        column = 1 if side == "max" else 2
        ports = [startpoint] if directions.get(startpoint) == "input" else []
        if at_port and directions.get(endpoint) == "output":
            ports.append(endpoint)
        for port in ports:
            row = slacks.setdefault(port, [directions[port], None, None])
            row[column] = slack if row[column] is None else min(row[column], slack)
    return {port: tuple(row) for port, row in slacks.items()}


def worst(slacks):
    found = {}
    for direction, setup, hold in slacks.values():
        for side, value in (("setup", setup), ("hold", hold)):
            if value is not None:
                key = (direction, side)
                found[key] = min(found.get(key, value), value)
    return found


# largest difference per port, and the ports timed in one set and not in the other
def compare(reference, other):
    if reference.keys() != other.keys():
        missing = sorted(reference.keys() ^ other.keys())
        raise CheckError(f"the port lists differ: {', '.join(missing[:5])}")
    largest = (0.0, "")
    untimed = []
    for port, (direction, *values) in reference.items():
        for side, expected, found in zip(("setup", "hold"), values, other[port][1:]):
            if (expected is None) != (found is None):
                untimed.append(f"{port} {side}")
            elif expected is not None and abs(found - expected) > largest[0]:
                largest = (abs(found - expected), f"{port} {side} {expected:.1f} against {found:.1f}")
    return largest, untimed


# The router's timer notes that scan_en, held by the case analysis, ties the tile views' pins. That names
# no object of the constraints, unlike the warnings looked for here.
KNOWN_MESSAGES = ("STA-3793",)


# warnings and errors printed while the hand-off constraints were read
def constraint_messages(log):
    if not log.exists():
        raise CheckError(f"{log} is missing")
    text = log.read_text()
    match = re.search(r"^handoff constraints begin$(.*?)^handoff constraints end$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{log} does not show the constraints being read")
    return [line for line in match.group(1).splitlines() if re.search(r"WARNING|ERROR|Error", line)
            and not any(known in line for known in KNOWN_MESSAGES)]


def liberty_groups(text):
    """The groups of a Liberty file as (kind, name, attributes, tables, children)."""
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(((?:"[^"]*"|[^;{])*)\)\s*;'
                       r"|/\*.*?\*/|\\\n|\s+", re.S)
    root = ("library_file", "", {}, {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise CheckError(f"Liberty not understood at {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, {}, [])
            stack[-1][4].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise CheckError("Liberty has an unmatched brace")
            stack.pop()
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group(6))
            stack[-1][3][match.group(5)] = [float(number) for number in numbers]
    if len(stack) != 1:
        raise CheckError("Liberty ends inside a group")
    return root


def walk(group, kind):
    for child in group[4]:
        if child[0] == kind:
            yield child
        yield from walk(child, kind)


def table_value(table, templates, load):
    """A table's value at the sharpest edge of its first index, at the given output load where it has one,
    and otherwise the largest over its second index."""
    template = templates.get(table[1], {})
    values = table[3].get("values")
    if not values:
        raise CheckError(f"table {table[0]} has no values")
    second = table[3].get("index_2") or template.get("index_2")
    if not second:
        return values[0]
    if len(values) % len(second):
        raise CheckError(f"table {table[0]} does not fit its template {table[1]}")
    row = values[:len(second)]
    if template.get("variable_2") != "total_output_net_capacitance":
        return max(row)
    below = max((index for index, value in enumerate(second) if value <= load), default=0)
    above = min(below + 1, len(second) - 1)
    share = 0.0 if above == below else (load - second[below]) / (second[above] - second[below])
    return row[below] + share * (row[above] - row[below])


# the setup arcs that a view session raised by the capturing clock's arrival, from its log
def raised_arcs(log):
    if not log.exists():
        raise CheckError(f"{log} is missing")
    raised = set()
    for line in log.read_text().splitlines():
        if line.startswith("view: "):
            match = re.fullmatch(r"view: setup arcs of (\S+) to (\S+) raised by -?[0-9.]+ to -?[0-9.]+ ps", line)
            if not match:
                raise CheckError(f"{log}: unread line {line!r}")
            raised.add((match.group(1), match.group(2)))
    return frozenset(raised)


def check_liberty(path, mode, periods, load, raised=frozenset()):
    """Problems of a hand-off view: arcs of scan_en in the functional mode, and clock arcs that do not fit
    the period once the block's own clock insertion is taken off. A setup arc that the view session raised by
    the clock's arrival (raised, a set of pin and clock) already holds the insertion, which is then not added
    again. Returns them with the figures found."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    library = liberty_groups(path.read_text())
    templates = {template[1]: {**template[2], **template[3]} for template in walk(library, "lu_table_template")}
    cells = list(walk(library, "cell"))
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    pins = list(walk(cells[0], "pin")) + list(walk(cells[0], "bus"))
    problems = []
    figures = {}
    for clock, period in periods.items():
        groups = [timing for pin in pins if pin[1] == clock for timing in pin[4] if timing[0] == "timing"]
        kinds = {timing[2].get("timing_type"): timing for timing in groups}
        if not {"minimum_period", "min_clock_tree_path", "max_clock_tree_path"} <= kinds.keys():
            raise CheckError(f"{path}: {clock} has no minimum period or clock tree path")
        tables = lambda kind: [table_value(table, templates, load) for table in kinds[kind][4]]
        least = max(tables("minimum_period"))
        early = min(tables("min_clock_tree_path"))
        late = max(tables("max_clock_tree_path"))
        figures[clock] = {"period": least, "insertion": (early, late), "arc": (float("-inf"), "")}
        if least > period:
            problems.append(f"{clock} needs {least:.1f} ps inside, over its {period:g} ps period")

    for pin in pins:
        for timing in (child for child in pin[4] if child[0] == "timing"):
            related = timing[2].get("related_pin", "")
            kind = timing[2].get("timing_type", "combinational")
            if mode == "func" and "scan_en" in (related, pin[1]):
                problems.append(f"a {kind} arc joins {related} and {pin[1]}")
            if related not in figures or pin[1] in periods or timing[2].get("sdf_cond"):
                continue
            early, late = figures[related]["insertion"]
            if kind.startswith("setup"):
                added = 0.0 if (pin[1], related) in raised else early
                spans = [table_value(table, templates, load) + added
                         for table in timing[4] if table[0] in CONSTRAINT_TABLES]
            elif kind.endswith("edge"):
                spans = [table_value(table, templates, load) - late
                         for table in timing[4] if table[0] in DELAY_TABLES]
            else:
                continue
            for span in spans:
                if span > figures[related]["arc"][0]:
                    figures[related]["arc"] = (span, f"{kind} to {pin[1]}")
    for clock, period in periods.items():
        span, where = figures[clock]["arc"]
        if span > period:
            problems.append(f"{where} spans {span:.1f} ps beyond the insertion of {clock}, over its {period:g} ps")
    return problems, figures


def sdc_settings(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    text = path.read_text()
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)}
    loads = re.findall(r"^set_load (\S+) \[all_outputs\]", text, re.M)
    if not periods or len(loads) != 1:
        raise CheckError(f"{path}: no clock or no single output load")
    return periods, float(loads[0])


# The views are held to sign-off after the margin that the hand-off states for them is taken off, and must
# read no more slack than sign-off in any port group.
def signoff_difference(level, stem, model, signoff, arguments, rows, notes, failures):
    margin = arguments.view_margin
    views = worst(model)
    expected = worst(signoff)
    for key in GROUPS:
        group = f"{key[0][:3]} {key[1]}"
        if key not in expected:
            shown = f"{views[key]:>10.1f}{views[key] - margin:>10.1f}" if key in views else f"{'none':>10}{'none':>10}"
            rows.append(f"{stem:<12}{group:<20}{shown}{'none':>10}")
            notes.append(f"{stem} sign-off: no {' '.join(key)} path of a port is the worst at its endpoint")
            continue
        if key not in views:
            rows.append(f"{stem:<12}{group:<20}{'none':>10}{'none':>10}{expected[key]:>10.1f}")
            failures.append(f"{level} {stem} Liberty: {' '.join(key)} untimed, sign-off reads {expected[key]:.1f} ps")
            continue
        difference = round(views[key] - margin - expected[key], 1)
        verdict = "FAIL" if difference > 0 else ""
        rows.append(f"{stem:<12}{group:<20}{views[key]:>10.1f}{views[key] - margin:>10.1f}{expected[key]:>10.1f}"
                    f"{difference:>+12.1f}  {verdict}".rstrip())
        if verdict:
            failures.append(f"{level} {stem} Liberty: worst {' '.join(key)} {views[key]:.1f} ps less the "
                            f"{margin:g} ps margin is {difference:+.1f} ps above sign-off's {expected[key]:.1f} ps")

    # every single port is held to sign-off as well, less the same margin
    largest = (float("-inf"), "")
    over = []
    for port, (direction, *values) in model.items():
        if port not in signoff:
            continue
        for side, found, bound in zip(("setup", "hold"), values, signoff[port][1:]):
            if found is not None and bound is not None:
                if found - bound > largest[0]:
                    largest = (found - bound, f"{port} {side} {found:.1f} against {bound:.1f}")
                if found - margin > bound:
                    over.append(f"{port} {side} {found:.1f} less {margin:g} against {bound:.1f}")
    if largest[1]:
        notes.append(f"{stem} Liberty: most optimistic port against sign-off {largest[0]:+.1f} ps ({largest[1]})")
    if over:
        failures.append(f"{level} {stem} Liberty: {len(over)} ports read more slack than sign-off after the margin: "
                        f"{'; '.join(over[:5])}")


def figures(found):
    return "".join(f"{found[key]:>10.1f}" if key in found else f"{'none':>10}" for key in GROUPS)


# Worst slacks of the netlist must match sign-off's within the tolerance. The router's timer drives an input
# port through its driving cell a few picoseconds apart from sign-off's timer (6 ps on the top's apb_psel),
# so single ports are held to a looser bound, which a wrong budget or clock arrival still exceeds.
def check_set(level, stem, arguments, lines, rows, notes, failures):
    reference = read_slacks(arguments.work / level / f"{stem}_reference.tsv")
    netlist = read_slacks(arguments.work / level / f"{stem}_netlist.tsv")
    model = read_slacks(arguments.work / level / f"{stem}_model.tsv")
    expected = worst(reference)
    for name, slacks in (("sign-off constraints", reference), ("netlist, hand-off SDC", netlist),
                         ("Liberty, hand-off SDC", model)):
        lines.append(f"{stem + ' ' + name:<32}{figures(worst(slacks))}")

    found = worst(netlist)
    for key in GROUPS:
        if (key in expected) != (key in found):
            failures.append(f"{level} {stem} netlist: {' '.join(key)} timed otherwise than sign-off")
        elif key in expected and abs(found[key] - expected[key]) > arguments.tolerance:
            failures.append(f"{level} {stem} netlist: worst {' '.join(key)} {found[key]:.1f} ps against "
                            f"{expected[key]:.1f} ps, over {arguments.tolerance:g} ps")
    for name, slacks in (("netlist", netlist), ("Liberty", model)):
        (largest, where), untimed = compare(reference, slacks)
        notes.append(f"{stem} {name}: largest port difference {largest:.2f} ps ({where})")
        if untimed:
            failures.append(f"{level} {stem} {name}: timed otherwise than sign-off at {', '.join(untimed[:5])}")
        if name == "netlist" and largest > arguments.port_tolerance:
            failures.append(f"{level} {stem} netlist: {where}, over {arguments.port_tolerance:g} ps")

    # the netlist must read its constraints cleanly, the wrapper may miss the inner pins they name
    for name in ("netlist", "model"):
        messages = constraint_messages(arguments.logs / f"{level}_{stem}_{name}.log")
        for message in messages[:3]:
            if name == "netlist":
                failures.append(f"{level} {stem} netlist: the SDC read with {message.strip()}")
            else:
                notes.append(f"{stem} Liberty: the SDC read with {message.strip()}")

    mode = stem.split("_")[0]
    periods, load = sdc_settings(arguments.handoff / level / f"{level}_{stem}.sdc")
    problems, clocks = check_liberty(arguments.handoff / level / f"{level}_{stem}.lib", mode, periods, load,
                                     raised_arcs(arguments.logs / f"{level}_{stem}_views.log"))
    for clock, found in sorted(clocks.items()):
        notes.append(f"{stem} Liberty: {clock} minimum period {found['period']:.1f} ps, insertion "
                     f"{found['insertion'][0]:.1f} to {found['insertion'][1]:.1f} ps, longest arc beyond it "
                     f"{found['arc'][0]:.1f} ps ({found['arc'][1]})")
    failures.extend(f"{level} {stem} Liberty: {problem}" for problem in problems)

    mode, corner = stem.split("_")
    signoff = read_signoff(arguments.signoff[level] / "timing" / mode / corner.upper() / "sta.tsv")
    signoff_difference(level, stem, model, signoff, arguments, rows, notes, failures)


def main():
    parser = argparse.ArgumentParser(description="hold the hand-off constraints and views against sign-off")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True, help="folder of the port slacks")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the sessions' logs")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="worst slacks against sign-off, ps")
    parser.add_argument("--port-tolerance", type=float, default=10.0, help="single ports against sign-off, ps")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=RUN",
                        help="folder of a level's full sign-off run")
    parser.add_argument("--view-margin", type=float, required=True,
                        help="margin taken off every port slack of the views, ps")
    arguments = parser.parse_args()
    runs = dict(entry.partition("=")[::2] for entry in arguments.signoff)
    if sorted(runs) != sorted(LEVELS) or not all(runs.values()):
        parser.error(f"--signoff must name the run of each of {', '.join(LEVELS)}")
    arguments.signoff = {level: Path(run) for level, run in runs.items()}

    failures = []
    lines = []
    header = f"{'worst port slack, ps':<32}" + "".join(f"{direction[:3] + ' ' + side:>10}"
                                                        for direction, side in GROUPS)
    against = (f"{'views against sign-off, ps':<32}{'views':>10}{'less ' + format(arguments.view_margin, 'g'):>10}"
               f"{'sign-off':>10}{'difference':>12}  (fails above 0)")
    for level in LEVELS:
        lines += [level, "", header]
        rows = []
        notes = []
        for mode in MODES:
            for corner in CORNERS:
                try:
                    check_set(level, f"{mode}_{corner}", arguments, lines, rows, notes, failures)
                except CheckError as error:
                    failures.append(f"{level} {mode}_{corner}: {error}")
        lines += ["", against] + rows + [""] + notes + [""]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} hand-off timing: {len(failures)} problems, views held to sign-off "
                 f"with a margin of {arguments.view_margin:g} ps")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
