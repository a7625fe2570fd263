#!/usr/bin/env python3

import argparse
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
REQUIRED = (
    "setup",
    "hold",
    "setup_tile_in",
    "setup_tile_in_registers",
    "setup_tile_out",
    "setup_tile_out_registers",
    "hold_tile_in",
    "hold_tile_in_registers",
    "hold_tile_out",
    "hold_tile_out_registers",
    "unconstrained",
    "check_setup",
    "unannotated",
    "electrical",
    "run_time",
)
KINDS = {"slack", "count", "path", "skew", "offset", "info"}


# the functional figures keep their plain names
def prefix(mode):
    return "vcu_flat_" if mode == "func" else f"vcu_flat_{mode}_"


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


def belongs(key, mode, corner):
    if mode == "func" and key.startswith(prefix("shift")):
        return False
    return key.startswith(prefix(mode)) and key.endswith(f"_{corner}")


def read_summary(path, mode, corner):
    if not path.exists():
        raise RuntimeError(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 4 or words[1] not in KINDS or not belongs(words[0], mode, corner):
            raise RuntimeError(f"{path} line {number} is not a figure: {line!r}")
        # a path figure reads none where nothing is timed through the pins
        if words[1] == "path" and words[2] == "none":
            value = None
        else:
            try:
                value = float(words[2])
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise RuntimeError(f"{path} line {number} has no value: {line!r}")
        if words[0] in figures:
            raise RuntimeError(f"{path} line {number} repeats {words[0]}")
        figures[words[0]] = (words[1], value, " ".join(words[3:]))
    keys = [f"{prefix(mode)}{key}_{corner}" for key in REQUIRED]
    missing = [key for key in keys if key not in figures]
    if missing:
        raise RuntimeError(f"{path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Judge the summaries of flat timing.")
    parser.add_argument("--results", default="build/vcu/flat", help="folder with MODE/CORNER/summary.txt")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    listed = pending_keys(Path(arguments.pending))
    failed = False
    for mode in MODES:
        for corner in CORNERS:
            path = Path(arguments.results) / mode / corner / "summary.txt"
            try:
                figures = read_summary(path, mode, corner)
            except RuntimeError as error:
                print(f"FAIL flat timing in {mode} mode at {corner.upper()}: {error}")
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
                    print(f"FAIL {text}, not listed in {arguments.pending}")
                    failed = True
                elif not bad and key in listed:
                    print(f"FAIL {text} meets, so its row in {arguments.pending} must go")
                    failed = True
                else:
                    print(f"pass {text}" + (" (listed as pending)" if key in listed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
