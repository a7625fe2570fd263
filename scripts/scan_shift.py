#!/usr/bin/env python3
"""Scan shift check of a placed or routed netlist."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIXES = ["R", "L", "SL"]
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
SEQUENTIAL = re.compile(r"altos_|notifier")


def fail(message):
    print(f"scan check: {message}", file=sys.stderr)
    sys.exit(1)


def write_cells(kit_dir, path):
    # The kit's combinational models are taken as they are, once for each threshold voltage. Its
    # sequential models are left out, because their delayed_* nets are driven only by timing checks,
    # which are off here. The testbench's own sequential models stand in for them.
    seen = set()
    blocks = []
    for name in KIT_FILES:
        source = Path(kit_dir) / name
        if not source.is_file():
            fail(f"cell models not found: {source}")
        for match in MODULE.finditer(source.read_text()):
            cell, text = match.group(1), match.group(0)
            if cell in seen or SEQUENTIAL.search(text):
                continue
            seen.add(cell)
            blocks.append(text)
    if not blocks:
        fail(f"no cell models read from {kit_dir}")
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for suffix in VT_SUFFIXES:
            for text in blocks:
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}", 1) + "\n\n")
    return len(seen)


def read_chains(path, expected):
    # one line a chain member (chain, position, instance, clock tree), lockup latches not counted
    lengths = {}
    lockups = {}
    names = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        chain = int(fields[0])
        if len(fields) > 3 and fields[3] == "lockup":
            lockups[chain] = lockups.get(chain, 0) + 1
            continue
        if int(fields[1]) != lengths.get(chain, 0):
            fail(f"{path}:{number}: chain {chain} position {fields[1]} out of order")
        lengths[chain] = lengths.get(chain, 0) + 1
        names.setdefault(chain, []).append(fields[2].replace("\\", ""))
    if sorted(lengths) != list(range(expected)):
        fail(f"{path}: chains {sorted(lengths)}, expected 0 to {expected - 1}")
    return ([lengths[chain] for chain in range(expected)], [lockups.get(chain, 0) for chain in range(expected)],
            [names[chain] for chain in range(expected)])


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.chains, args.harness, args.seq_models] + (args.tile_netlist or []):
        if not Path(path).is_file():
            fail(f"missing input: {path}")

    cells = write_cells(args.kit, out / "cells.v")

    lengths, lockups, names = read_chains(args.chains, args.own_chains)
    scopes = ["dut."] * len(lengths)
    if args.tile_chains:
        tile_lengths, _, tile_names = read_chains(args.tile_chains, args.tile_chain_count)
        for tile in range(args.tiles):
            lengths += tile_lengths
            lockups += [0] * len(tile_lengths)
            names += tile_names
            scopes += [f"dut.u_tile_{tile}."] * len(tile_lengths)

    # each flop's output is read at the end of the shift, which checks the order of the chain list
    with open(out / "flops.svh", "w") as probes:
        for chain, members in enumerate(names):
            for position, name in enumerate(members):
                probes.write(f"probe({chain}, {position}, {scopes[chain]}\\{name} .QN);\n")

    # every scan flop is SDFHx with QN only, so a chain of odd length returns the pattern inverted
    cycles = max(lengths) + args.pattern_bits
    with open(out / "chains.svh", "w") as table:
        table.write(f"localparam int CHAINS = {len(lengths)};\n")
        table.write(f"localparam int CYCLES = {cycles};\n")
        table.write(f"localparam int PATTERN_BITS = {args.pattern_bits};\n")
        table.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        table.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(n % 2) for n in lengths))

    with open(out / "chains.tsv", "w") as listing:
        listing.write("chain\tflops\tlockups\tinverted\n")
        for chain, (length, lockup) in enumerate(zip(lengths, lockups)):
            listing.write(f"{chain}\t{length}\t{lockup}\t{length % 2}\n")

    with open(out / "files.f", "w") as files:
        files.write(f"+incdir+{out.resolve()}\n")
        if args.define:
            files.write(f"+define+{args.define}\n")
        files.write(f"-v {(out / 'cells.v').resolve()}\n")
        files.write(f"-v {Path(args.seq_models).resolve()}\n")
        for path in args.extra or []:
            files.write(f"-v {Path(path).resolve()}\n")
        for path in args.tile_netlist or []:
            files.write(f"{Path(path).resolve()}\n")
        files.write(f"{Path(args.netlist).resolve()}\n")
        files.write(f"{Path(args.harness).resolve()}\n")

    print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles, "
          f"{cells} combinational cell models a threshold voltage")


RESULT = re.compile(r"^SCAN chain (\d+) flops (\d+) inverted (\d) checked (\d+) errors (\d+) "
                    r"probed (\d+) out of order (\d+)(.*)$")


def report(args):
    chains = {}
    with open(args.table) as table:
        next(table)
        for line in table:
            chain, flops, lockups, inverted = line.split()
            chains[int(chain)] = (int(flops), int(lockups), int(inverted))

    log = Path(args.log)
    if not log.is_file():
        fail(f"no simulation log: {log}")
    text = log.read_text(errors="replace").splitlines()
    results = {}
    verdict = None
    for line in text:
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = match
        elif line.strip() in ("SCAN PASS", "SCAN FAIL"):
            verdict = line.strip()

    rows = []
    failed = []
    for chain, (flops, lockups, inverted) in sorted(chains.items()):
        match = results.get(chain)
        if match is None:
            rows.append(f"{chain:5d} {flops:6d} {lockups:7d} {inverted:8d} {'-':>7} {'-':>6} {'-':>6} {'-':>5}"
                        "  no result")
            failed.append(chain)
            continue
        checked, errors, probed, misplaced = (int(match.group(index)) for index in (4, 5, 6, 7))
        good = (int(match.group(2)) == flops and int(match.group(3)) == inverted
                and checked >= args.pattern_bits and errors == 0 and probed == flops and misplaced == 0)
        note = "pass" if good else "FAIL" + match.group(8)
        rows.append(f"{chain:5d} {flops:6d} {lockups:7d} {inverted:8d} {checked:7d} {errors:6d} {probed:6d} "
                    f"{misplaced:5d}  {note}")
        if not good:
            failed.append(chain)

    if verdict is None:
        failed.append("end")
    passed = not failed and verdict == "SCAN PASS" and args.status == 0
    with open(args.out, "w") as out:
        out.write(f"scan shift check of {args.name}: {'PASS' if passed else 'FAIL'}\n")
        out.write(f"log {log}, simulator exit {args.status}, verdict {verdict or 'none (run did not finish)'}\n\n")
        out.write("chain  flops lockups inverted checked errors probed order\n")
        out.write("\n".join(rows) + "\n")
    print(Path(args.out).read_text(), end="")
    if not passed:
        listed = ", ".join(str(chain) for chain in failed if chain != "end")
        print(f"scan check of {args.name} failed" + (f" on chains {listed}" if listed else ""))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--own-chains", type=int, default=8)
    step.add_argument("--tile-netlist", action="append")
    step.add_argument("--tile-chains")
    step.add_argument("--tile-chain-count", type=int, default=8)
    step.add_argument("--tiles", type=int, default=8)
    step.add_argument("--extra", action="append", help="further models, such as the SRAM's")
    step.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                    "platforms/asap7/verilog/stdcell"))
    step.add_argument("--harness", default="tests/scan/scan_shift_tb.sv")
    step.add_argument("--seq-models", default="tests/scan/asap7_seq_models.sv")
    step.add_argument("--define")
    step.add_argument("--pattern-bits", type=int, default=200)
    step.add_argument("--out", required=True)

    step = commands.add_parser("report")
    step.add_argument("--name", required=True)
    step.add_argument("--table", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    step.add_argument("--pattern-bits", type=int, default=200)
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else report(args)


if __name__ == "__main__":
    main()
