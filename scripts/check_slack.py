#!/usr/bin/env python3

import re
import sys
from pathlib import Path

TILE = Path("build/vcu_tile/reports")
TOP = Path("build/vcu/reports")

# key in signoff/pending, report, line pattern, and whether the figure is a slack (else a count)
# The router's count is the one after each level's last routing: the tile's detailed route, and the top's
# routed repair, whose database the finish stage, the netlist, the DEF and the GDS are made from.
FIGURES = [
    ("vcu_tile_placed_wns", TILE / "place_timing.rpt", r"^worst slack max (-?[0-9.]+)$", "slack"),
    ("vcu_tile_routed_wns", TILE / "final.rpt", r"^worst slack max (-?[0-9.]+)$", "slack"),
    ("vcu_tile_routed_hold", TILE / "final.rpt", r"^worst slack min (-?[0-9.]+)$", "slack"),
    ("vcu_tile_router_violations", TILE / "detail_route.rpt", r"^router violations: ([0-9]+)", "count"),
    ("vcu_tile_unrouted_nets", TILE / "final.rpt", r"^unrouted nets: ([0-9]+)$", "count"),
    ("vcu_placed_wns", TOP / "6_place.rpt", r"^functional mode: worst slack (-?[0-9.]+) ps,", "slack"),
    ("vcu_routed_wns", TOP / "11_finish.rpt", r"^setup: worst slack (-?[0-9.]+) ps,", "slack"),
    ("vcu_routed_hold", TOP / "11_finish.rpt", r"^hold: worst slack (-?[0-9.]+) ps,", "slack"),
    ("vcu_router_violations", TOP / "10_eco.rpt", r"^router violations: ([0-9]+)", "count"),
    ("vcu_unrouted_nets", TOP / "11_finish.rpt", r"^unrouted nets: ([0-9]+)$", "count"),
    ("vcu_spine_overflow", TOP / "10_global_route_cuts.rpt", r"^spine overflow ([0-9]+) tracks", "count"),
]


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def figure(report, pattern):
    if not report.exists():
        raise RuntimeError(f"{report} is missing")
    for line in report.read_text().splitlines():
        match = re.match(pattern, line.strip())
        if match:
            return float(match.group(1))
    raise RuntimeError(f"{report} has no line matching {pattern}")


def main(argv):
    root = Path(argv[1]) if len(argv) > 1 else Path(".")
    listed = pending_keys(root / "signoff/pending")
    failed = False
    for key, report, pattern, kind in FIGURES:
        try:
            value = figure(root / report, pattern)
        except RuntimeError as error:
            print(f"FAIL {key}: {error}")
            failed = True
            continue
        text = f"{value:.1f} ps" if kind == "slack" else f"{value:.0f}"
        missed = value < 0 if kind == "slack" else value > 0
        if missed and key not in listed:
            print(f"FAIL {key}: {text}, not listed in signoff/pending")
            failed = True
        elif not missed and key in listed:
            print(f"FAIL {key}: {text} meets, so its row in signoff/pending must go")
            failed = True
        else:
            print(f"pass {key}: {text}" + (" (listed as pending)" if key in listed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
