#!/usr/bin/env python3
"""Nets whose global-route guides cross a vertical line of gcells on the horizontal layers, for the run
records: how many cross within a band of y, and where the nets' guides reach. Coordinates in DEF units."""
import argparse
import sys
from collections import Counter


def read_guides(path):
    nets = {}
    name = None
    rects = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                rects = []
            elif words == [")"]:
                if name is None or rects is None:
                    raise SystemExit(f"FAIL guide crossings: {path} line {number} closes no net")
                nets[name] = rects
                name, rects = None, None
            elif len(words) == 5 and rects is not None:
                rects.append((*map(int, words[:4]), words[4]))
            elif len(words) == 1 and rects is None:
                name = words[0]
            else:
                raise SystemExit(f"FAIL guide crossings: {path} line {number} not understood: {line.strip()}")
    if not nets:
        raise SystemExit(f"FAIL guide crossings: {path} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guide")
    parser.add_argument("--x", nargs=2, type=int, required=True, help="the gcell column, left and right")
    parser.add_argument("--y", nargs=2, type=int, required=True, help="the band, bottom and top")
    parser.add_argument("--layers", default="M2,M4,M6")
    parser.add_argument("--north", type=int, required=True, help="a net reaching above this turns north")
    parser.add_argument("--east", type=int, required=True, help="a net reaching beyond this goes far east")
    arguments = parser.parse_args()
    layers = set(arguments.layers.split(","))
    (left, right), (bottom, top) = arguments.x, arguments.y
    classes = Counter()
    for rects in read_guides(arguments.guide).values():
        if not any(r[4] in layers and r[0] < left and r[2] > right and bottom <= r[1] <= top for r in rects):
            continue
        high = max(r[3] for r in rects)
        east = max(r[2] for r in rects)
        classes[("turns north" if high > arguments.north else "stays in the band",
                 "reaches beyond east" if east > arguments.east else "ends before east")] += 1
    print(f"nets crossing x {left} to {right} within y {bottom} to {top} on {','.join(sorted(layers))}: "
          f"{sum(classes.values())}")
    for (north, east), count in sorted(classes.items()):
        print(f"  {count:>6}  {north}, {east}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
