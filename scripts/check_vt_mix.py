#!/usr/bin/env python3
"""Threshold-voltage mix of a placed or routed level, from its DEF."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
# fill, decap and taps carry no logic, so they are not counted
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"vt mix: {message}", file=sys.stderr)
    sys.exit(1)


def count_cells(def_file):
    counts = {name: 0 for name in FLAVOURS.values()}
    inside = False
    for line in Path(def_file).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return counts
        if not inside:
            continue
        match = CELL.match(line)
        if not match:
            continue
        master = match.group(2)
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[FLAVOURS[flavour.group(1)]] += 1
        elif "_ASAP7_" in master:
            fail(f"cell {master} of no known threshold voltage")
    fail(f"no COMPONENTS section in {def_file}")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip():
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=0.35, help="largest share of SLVT cells")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--report")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        fail(f"{args.def_file} not found")
    counts = count_cells(args.def_file)
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {args.def_file}")
    share = counts["SLVT"] / total
    lines = [f"{args.level}: {total} cells"]
    lines += [f"  {name} {count} ({count / total:.1%})" for name, count in counts.items()]
    met = share <= args.limit
    key = f"{args.level}_vt_mix"
    listed = key in pending_keys(args.pending)
    verdict = "met" if met else ("missed, listed in pending" if listed else "missed")
    lines.append(f"  SLVT {share:.1%} against at most {args.limit:.0%}: {verdict}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    sys.exit(0 if met or listed else 1)


if __name__ == "__main__":
    main()
