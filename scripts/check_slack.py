#!/usr/bin/env python3

import re
import sys
from pathlib import Path

LEVELS = {
    "vcu_tile_placed_wns": (Path("build/vcu_tile/reports/place_timing.rpt"), re.compile(r"^worst slack max (-?[0-9.]+)$")),
    "vcu_placed_wns": (Path("build/vcu/reports/6_place.rpt"), re.compile(r"^functional mode: worst slack (-?[0-9.]+) ps,")),
}


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def worst_slack(report, pattern):
    if not report.exists():
        raise RuntimeError(f"{report} is missing")
    for line in report.read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            return float(match.group(1))
    raise RuntimeError(f"{report} has no worst slack line")


def main(argv):
    root = Path(argv[1]) if len(argv) > 1 else Path(".")
    listed = pending_keys(root / "signoff/pending")
    failed = False
    for key, (report, pattern) in LEVELS.items():
        try:
            slack = worst_slack(root / report, pattern)
        except RuntimeError as error:
            print(f"FAIL {key}: {error}")
            failed = True
            continue
        if slack < 0 and key not in listed:
            print(f"FAIL {key}: {slack:.1f} ps, not listed in signoff/pending")
            failed = True
        elif slack >= 0 and key in listed:
            print(f"FAIL {key}: {slack:.1f} ps meets, so its row in signoff/pending must go")
            failed = True
        else:
            print(f"pass {key}: {slack:.1f} ps" + (" (listed as pending)" if key in listed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
