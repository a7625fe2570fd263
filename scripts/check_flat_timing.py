#!/usr/bin/env python3

import math
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
REQUIRED = (
    "vcu_flat_setup",
    "vcu_flat_hold",
    "vcu_flat_unconstrained",
    "vcu_flat_check_setup",
    "vcu_flat_unannotated",
    "vcu_flat_electrical",
    "vcu_flat_run_time",
)
KINDS = {"slack", "count", "path", "skew", "offset", "info"}


# the project's own rows; keys with a colon belong to the sign-off command
def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def read_summary(path, corner):
    if not path.exists():
        raise RuntimeError(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 4 or words[1] not in KINDS or not words[0].endswith(f"_{corner}"):
            raise RuntimeError(f"{path} line {number} is not a figure: {line!r}")
        try:
            value = float(words[2])
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise RuntimeError(f"{path} line {number} has no value: {line!r}")
        if words[0] in figures:
            raise RuntimeError(f"{path} line {number} repeats {words[0]}")
        figures[words[0]] = (words[1], value, " ".join(words[3:]))
    missing = [f"{key}_{corner}" for key in REQUIRED if f"{key}_{corner}" not in figures]
    if missing:
        raise RuntimeError(f"{path} lacks {', '.join(missing)}")
    return figures


def main(argv):
    root = Path(argv[1]) if len(argv) > 1 else Path(".")
    listed = pending_keys(root / "signoff/pending")
    failed = False
    for corner in CORNERS:
        path = root / "build/vcu/flat" / corner / "summary.txt"
        try:
            figures = read_summary(path, corner)
        except RuntimeError as error:
            print(f"FAIL flat timing at {corner.upper()}: {error}")
            failed = True
            continue
        for key, (kind, value, detail) in figures.items():
            if kind == "slack":
                bad = value < 0
            elif kind == "count":
                bad = value > 0
            else:
                continue
            text = f"{key}: {value:g} {detail}"
            if bad and key not in listed:
                print(f"FAIL {text}, not listed in signoff/pending")
                failed = True
            elif not bad and key in listed:
                print(f"FAIL {text} meets, so its row in signoff/pending must go")
                failed = True
            else:
                print(f"pass {text}" + (" (listed as pending)" if key in listed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
