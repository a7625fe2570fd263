#!/usr/bin/env python3
"""Outline of the cull tile from its measured cell area.

The tile's width and height follow from two conditions: its core holds the
routed cells at the target utilization, and four tiles with three channels
span the same width as two tile rows and the spine are tall, so that the die
keeps its 2:1 aspect (4w + 3c = 2(2h + s)).
"""

import argparse
import math

X_GRID = 0.432
Y_GRID = 0.54


def core_area(width, height, margins):
    left, right, bottom, top = margins
    return (width - left - right) * (height - bottom - top)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell-area", type=float, required=True,
                        help="cell area after the trial clock tree and repair, taps included (um2)")
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--channel", type=float, default=3.0, help="gap between tiles (um)")
    parser.add_argument("--spine", type=float, default=104.0, help="spine height (um)")
    parser.add_argument("--margins", type=float, nargs=4, default=[0.54, 0.54, 0.54, 0.54],
                        metavar=("LEFT", "RIGHT", "BOTTOM", "TOP"), help="core margins (um)")
    args = parser.parse_args()

    needed = args.cell_area / args.utilization
    extra = (2 * args.spine - 3 * args.channel) / 4
    left, right, bottom, top = args.margins
    across = left + right
    along = bottom + top

    # (h + extra - across) (h - along) = needed
    b = extra - across - along
    c = -(extra - across) * along - needed
    height = (-b + math.sqrt(b * b - 4 * c)) / 2
    width = height + extra

    # the snapped outline nearest the target utilization
    candidates = []
    for rows in range(math.floor(height / Y_GRID) - 1, math.ceil(height / Y_GRID) + 2):
        snapped_height = rows * Y_GRID
        snapped_width = round((snapped_height + extra) / X_GRID) * X_GRID
        utilization = args.cell_area / core_area(snapped_width, snapped_height, args.margins)
        candidates.append((abs(utilization - args.utilization), snapped_width, snapped_height, utilization))
    _, snapped_width, snapped_height, utilization = min(candidates)
    channel = (2 * (2 * snapped_height + args.spine) - 4 * snapped_width) / 3

    print(f"core area needed  {needed:10.1f} um2 ({args.cell_area:.1f} um2 at {100 * args.utilization:.0f}%)")
    print(f"exact outline     {width:10.3f} x {height:.3f} um")
    print(f"snapped outline   {snapped_width:10.3f} x {snapped_height:.3f} um, "
          f"die {snapped_width * snapped_height:.1f} um2, utilization {100 * utilization:.1f}%")
    print(f"channel for a spine of {args.spine:g} um: {channel:.2f} um")


if __name__ == "__main__":
    main()
