#!/usr/bin/env python3
"""Activity of the tile instances on the top's workload, and the tile's power from it."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import write_cells  # noqa: E402

TILES = [f"u_tile_{tile}" for tile in range(8)]
RESULT_KEYS = ["pins", "annotated", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"tile workload power: {message}", file=sys.stderr)
    sys.exit(1)


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing input: {path}")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def prepare(args):
    require(args.design, args.netlist, args.seq_models)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = write_cells(args.kit, out / "cells.v")

    # the tile's RTL gives way to the routed netlist, the rest of the top stays RTL
    design = json.loads(Path(args.design).read_text())
    sources = [name for name in design["files"] if Path(name).name != "vcu_tile.sv"]
    if len(sources) != len(design["files"]) - 1:
        fail(f"{args.design} does not list rtl/vcu_tile.sv once")
    sources += design["bench"]["files"]
    require(*sources)

    # The kit's cells are read as library modules, so that the simulator records the tile's own nets
    # only and not the ports of every cell.
    with open(out / "files.f", "w") as files:
        files.write(f"-v {(out / 'cells.v').resolve()}\n")
        files.write(f"-v {Path(args.seq_models).resolve()}\n")
        for name in sources:
            files.write(f"{Path(name).resolve()}\n")
        files.write(f"{Path(args.netlist).resolve()}\n")
    print(f"{len(sources)} design and bench files, {cells} combinational cell models a threshold voltage")


def read_def_nets(path):
    # net name -> [(instance, pin)], where instance is None for a port of the tile
    nets = {}
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no NETS section")
    for statement in text[start:end].split(";")[:-1]:
        statement = statement.strip()
        if statement.startswith("NETS "):
            statement = statement.split("\n", 1)[1].strip() if "\n" in statement else ""
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: unparsed net statement: {statement[:80]}")
        head = re.split(r"\s\+\s", " " + statement[2:] + " ", maxsplit=1)[0].split(None, 1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[1] if len(head) > 1 else "")
        nets[head[0]] = [(None if instance == "PIN" else instance, pin) for instance, pin in connections]
    return nets


def read_saif(path, scope):
    # duration and, for each tile below scope, its nets with their T0, T1, TX and TC
    header = {}
    tiles = {}
    stack = []
    record = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1])
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(DURATION "):
                header["duration"] = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE "):
                header["timescale"] = line[len("(TIMESCALE "):].rstrip(")").strip()
            elif line.startswith("(DIVIDER ") or line.startswith("(SAIF") or line.startswith("(DIRECTION") \
                    or line.startswith("(DESIGN") or line.startswith("(PROGRAM_NAME"):
                continue
            else:
                match = record.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {line[:80]}")
                names = [name for name in stack if name is not None]
                if len(names) == len(scope) + 1 and names[:len(scope)] == scope and names[-1] in TILES:
                    tiles.setdefault(names[-1], {})[plain(match.group(1))] = match.group(0)[1:-1].split(None, 1)[1]
    if header.get("timescale") != "1 ps" or "duration" not in header:
        fail(f"{path}: expected a TIMESCALE of 1 ps and a DURATION, found {header}")
    return header["duration"], tiles


def split(args):
    require(args.saif, args.def_file, args.top_report)
    duration, tiles = read_saif(args.saif, args.scope.split("/"))
    missing = [tile for tile in TILES if tile not in tiles]
    if missing:
        fail(f"{args.saif}: no activity of {', '.join(missing)} below {args.scope}")

    # same window as the top's power figure
    window_ns = json.loads(Path(args.top_report).read_text())["figures"]["workload_ns"]
    if abs(duration / 1000.0 - window_ns) > args.period_ns / 2:
        fail(f"the run lasted {duration / 1000.0:.3f} ns and the top's power window {window_ns:.3f} ns")

    nets = read_def_nets(args.def_file)
    plain_nets = {}
    for name in nets:
        if plain(name) in plain_nets:
            fail(f"{args.def_file}: nets {name} and {plain_nets[plain(name)]} differ only in escapes")
        plain_nets[plain(name)] = name

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    for tile in TILES:
        activity = tiles[tile]
        ports = []
        pins = {}
        matched = 0
        for key, name in plain_nets.items():
            if key not in activity:
                continue
            matched += 1
            for instance, pin in nets[name]:
                if instance is None:
                    ports.append(f"({escaped(pin)} {activity[key]})")
                else:
                    pins.setdefault(instance, []).append(f"({pin} {activity[key]})")

        # a pin-level SAIF under the tile's scope, with the routed layout's instance names
        with open(out / f"{tile}.saif", "w") as saif:
            saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
            saif.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
            for level in args.scope.split("/") + [tile]:
                saif.write(f"(INSTANCE {level}\n")
            saif.write("(NET\n" + "\n".join(ports) + "\n)\n")
            for instance in sorted(pins):
                saif.write(f"(INSTANCE {instance}\n(NET\n" + "\n".join(pins[instance]) + "\n)\n)\n")
            saif.write(")\n" * (len(args.scope.split("/")) + 2))
        summary.append(f"{tile}\t{len(activity)}\t{len(nets)}\t{matched}\t{sum(map(len, pins.values())) + len(ports)}")

    with open(out / "nets.tsv", "w") as table:
        table.write("tile\tsimulated_nets\tlayout_nets\tmatched_nets\tpins\n" + "\n".join(summary) + "\n")
    print(f"window {duration / 1000.0:.3f} ns, {len(nets)} nets in the layout")
    print("\n".join(summary))


def read_result(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in RESULT_KEYS:
            fail(f"{path}:{number}: unparsed line: {line}")
        values[fields[0]] = float(fields[1])
    missing = [key for key in RESULT_KEYS if key not in values]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return values


def report(args):
    require(args.tile_report, args.top_report, args.nets)
    results = {}
    for tile in TILES:
        path = Path(args.results) / f"{tile}.txt"
        if not path.is_file():
            fail(f"no result of {tile} ({path})")
        results[tile] = read_result(path)

    nets = {}
    for number, line in enumerate(Path(args.nets).read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in TILES:
            fail(f"{args.nets}:{number}: unparsed line: {line}")
        nets[fields[0]] = (int(fields[3]), int(fields[2]))

    tile_figures = json.loads(Path(args.tile_report).read_text())["figures"]
    top_figures = json.loads(Path(args.top_report).read_text())["figures"]
    signoff_tile_mw = tile_figures["power_mw"]
    signoff_block_mw = top_figures["power_mw"]

    lines = [f"tile power on the top's workload, TT, {top_figures['workload_ns']:.3f} ns from time 0", ""]
    lines.append(f"{'instance':<10} {'nets':>13} {'pins':>7} {'annotated':>9} {'internal':>9} {'switching':>9} "
                 f"{'leakage':>9} {'total mW':>9}")
    failed = []
    for tile, values in results.items():
        share = values["annotated"] / values["pins"] if values["pins"] else 0.0
        if share < args.min_annotated:
            failed.append(f"{tile} has {100 * share:.2f}% of its pins annotated, at least "
                          f"{100 * args.min_annotated:.0f}% needed")
        lines.append(f"{tile:<10} {'%d/%d' % nets[tile]:>13} {values['pins']:>7.0f} {100 * share:>8.2f}% {1e3 * values['internal_w']:>9.3f} "
                     f"{1e3 * values['switching_w']:>9.3f} {1e3 * values['leakage_w']:>9.3f} "
                     f"{1e3 * values['total_w']:>9.3f}")
    workload_mw = [1e3 * values["total_w"] for values in results.values()]
    average_mw = sum(workload_mw) / len(workload_mw)
    block_mw = signoff_block_mw - len(TILES) * signoff_tile_mw + sum(workload_mw)
    lines += [
        "",
        f"average             {average_mw:.3f} mW a tile, {min(workload_mw):.3f} to {max(workload_mw):.3f} mW",
        f"sign-off            {signoff_tile_mw:.3f} mW a tile, on the tile testbench's edge cases",
        f"difference          {average_mw - signoff_tile_mw:+.3f} mW a tile "
        f"({100 * (average_mw / signoff_tile_mw - 1):+.1f}%), {sum(workload_mw) - len(TILES) * signoff_tile_mw:+.2f} mW "
        "for eight",
        f"block, sign-off     {signoff_block_mw:.2f} mW",
        f"block, workload     {block_mw:.2f} mW ({block_mw - signoff_block_mw:+.2f} mW)",
        "",
    ]
    lines += [f"FAIL {message}" for message in failed] or ["PASS every tile annotated"]
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare", help="cell models and the file list of the simulation")
    step.add_argument("--design", default="designs/vcu.json")
    step.add_argument("--netlist", required=True)
    step.add_argument("--kit", required=True)
    step.add_argument("--seq-models", default="tests/scan/asap7_seq_models.sv")
    step.add_argument("--out", required=True)
    step.set_defaults(run=prepare)

    step = steps.add_parser("split", help="one pin-level SAIF a tile instance")
    step.add_argument("--saif", required=True)
    step.add_argument("--scope", default="vcu_tb/dut")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--top-report", required=True)
    step.add_argument("--period-ns", type=float, default=0.709)
    step.add_argument("--out", required=True)
    step.set_defaults(run=split)

    step = steps.add_parser("report", help="power of every instance, the average and the block")
    step.add_argument("--results", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--tile-report", required=True)
    step.add_argument("--top-report", required=True)
    step.add_argument("--min-annotated", type=float, default=0.95)
    step.add_argument("--out", required=True)
    step.set_defaults(run=report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
