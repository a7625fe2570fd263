#!/usr/bin/env python3
"""Cells of one synthesized level by module and threshold voltage, from the synthesis reports."""

import re
import sys
from collections import defaultdict

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SLVT_LIMIT_PCT = 35.0


def read_usage(path):
    modules = {}
    current = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            current = {"cells": 0, "area": 0.0, "types": {}, "children": {}}
            modules[header.group(1)] = current
            in_submodules = False
            continue
        if current is None:
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit():
            continue
        if fields[1] == "-":
            if fields[2] == "submodules":
                in_submodules = True
            elif in_submodules:
                current["children"][fields[2]] = int(fields[0])
        elif fields[2] == "cells":
            current["cells"] = int(fields[0])
            current["area"] = float(fields[1])
        else:
            current["types"][fields[2]] = (int(fields[0]), float(fields[1]))
    return modules


def instance_counts(modules, top):
    counts = defaultdict(int)

    def visit(name, times):
        counts[name] += times
        for child, number in modules.get(name, {}).get("children", {}).items():
            visit(child, times * number)

    visit(top, 1)
    return counts


def base_name(name):
    # variants that synthesis makes of one module (vcu_lane$1, vcu_sync__1a2b) count as that module
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: cell_summary.py TOP CELLS_REPORT RESULTS_REPORT LOG")
    top, usage_path, results_path, log_path = sys.argv[1:]
    modules = read_usage(usage_path)
    if top not in modules or "design hierarchy" not in modules:
        sys.exit(f"cell_summary: {usage_path} has no usage of {top}")
    results = dict(line.rsplit(None, 1) for line in open(results_path)
                   if re.match(r"^(cells|registers|area) ", line))

    flat = modules["design hierarchy"]["types"]
    macros = {cell: count for cell, count in flat.items() if "_ASAP7_75t_" not in cell}
    macro_area = sum(area for cell, (count, area) in flat.items() if cell in macros)
    by_vt = defaultdict(int)
    for cell, (count, area) in flat.items():
        if cell not in macros:
            by_vt[VT_NAMES[cell.rsplit("_", 1)[1]]] += count
    standard = sum(by_vt.values())

    print(f"level {top}")
    print(f"  cells {results['cells']} ({standard} standard cells and "
          f"{sum(count for count, _ in macros.values())} macros), registers {results['registers']}")
    print(f"  area {float(results['area']):.1f} um2, of which macros {macro_area:.1f} um2")
    for cell, (count, area) in sorted(macros.items()):
        print(f"  macro {cell}: {count}")
    # the slack is the estimate of the layout from the log; the results time the netlist with
    # ideal clocks and without the buffers that the layout adds to the high-fanout nets
    estimate = [line.split("] ", 1)[1].strip() for line in open(log_path) if "[FLOW-040]" in line]
    if not estimate:
        sys.exit(f"cell_summary: {log_path} gives no estimate of the layout")
    print(f"  estimate: {estimate[-1]}")
    shares = ", ".join(f"{vt} {100.0 * by_vt[vt] / standard:.1f}%" for vt in ("LVT", "RVT", "SLVT"))
    print(f"  threshold voltage: {shares}")
    if 100.0 * by_vt["SLVT"] / standard > SLVT_LIMIT_PCT:
        print(f"  SLVT above {SLVT_LIMIT_PCT:.0f}% of the cells")

    counts = instance_counts(modules, top)
    totals = defaultdict(lambda: [0, 0, 0.0])
    for name, times in counts.items():
        entry = totals[base_name(name)]
        entry[0] += times
        entry[1] += times * modules[name]["cells"]
        entry[2] += times * modules[name]["area"]
    print(f"  {'module':<24} {'instances':>9} {'cells':>8} {'area um2':>10}")
    for name, (times, cells, area) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"  {name:<24} {times:>9} {cells:>8} {area:>10.1f}")


if __name__ == "__main__":
    main()
