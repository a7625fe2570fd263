#!/usr/bin/env python3
"""Hold delay cells of a routed level by where their chains end, for the run records.

A chain is a run of hold delay cells (HB1 to HB4) each driving the next, and ends at a cell that drives no
further hold cell. A cell is classed by the sinks that it reaches through hold cells: a scan input (SI) if
any, else a register's data input (D), else a macro's pin, else buffers and inverters only, else other logic;
a chain by those of its last cell. Reads the DEF that sign-off reads and the kit's Liberty for pin directions
and functions; fails on anything it cannot read."""
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_gate_enables import one_input_polarity, read_def, read_liberty  # noqa: E402

CLASSES = ("scan input", "register D", "macro pin", "buffers and inverters", "other logic")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    cells = read_liberty(arguments.liberty)
    components, ports, nets = read_def(arguments.layout)

    def is_hold(instance):
        return components.get(instance, "").startswith("HB")

    drives = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                raise SystemExit(f"FAIL hold chains: net {net} names unknown instance {instance}")
            if master not in cells:
                continue
            direction = cells[master]["pins"].get(pin, {}).get("direction")
            if direction == "output":
                drives[instance] = net

    holds = [instance for instance in components if is_hold(instance)]
    missing = [instance for instance in holds if instance not in drives]
    if missing:
        raise SystemExit(f"FAIL hold chains: {len(missing)} hold cells drive no net, first {missing[0]}")

    def sinks(net):
        return [(instance, pin) for instance, pin in nets[net] if instance != "PIN" and
                not (components[instance] in cells and
                     cells[components[instance]]["pins"].get(pin, {}).get("direction") == "output")]

    def feeds_hold(instance):
        return any(is_hold(sink) for sink, _ in sinks(drives[instance]))

    def sink_kinds(instance):
        kinds = set()
        for sink, pin in sinks(drives[instance]):
            master = components[sink]
            if is_hold(sink):
                continue
            if master not in cells:
                kinds.add("macro pin")
            elif pin == "SI":
                kinds.add("scan input")
            elif pin == "D" and any(data["direction"] == "input" and name in ("CLK", "CK")
                                    for name, data in cells[master]["pins"].items()):
                kinds.add("register D")
            elif one_input_polarity(cells[master]) is not None:
                kinds.add("buffers and inverters")
            else:
                kinds.add("other logic")
        if any(sink == "PIN" for sink, _ in nets[drives[instance]]):
            kinds.add("other logic")
        return kinds

    # each cell takes the first class, in the order above, of the ends that it reaches through hold cells
    reach = {}

    def reached(instance, depth=0):
        if instance in reach:
            return reach[instance]
        if depth > len(holds):
            raise SystemExit(f"FAIL hold chains: a loop of hold cells through {instance}")
        kinds = set(sink_kinds(instance))
        for sink, _ in sinks(drives[instance]):
            if is_hold(sink):
                kinds |= reached(sink, depth + 1)
        reach[instance] = kinds
        return kinds

    sys.setrecursionlimit(max(10000, 4 * len(holds)))
    chains = Counter()
    cells_by_class = Counter()
    for instance in holds:
        kind = next((name for name in CLASSES if name in reached(instance)), None)
        if kind is None:
            raise SystemExit(f"FAIL hold chains: {instance} reaches no sink")
        cells_by_class[kind] += 1
        if not feeds_hold(instance):
            chains[next(name for name in CLASSES if name in sink_kinds(instance) or name in reached(instance))] += 1
    total = sum(cells_by_class.values())
    if total != len(holds):
        raise SystemExit(f"FAIL hold chains: chains hold {total} cells, the layout {len(holds)}")
    lines = [f"hold delay cells of {arguments.layout} by the end of their chains",
             f"{'class':<24}{'cells':>8}{'chains':>8}"]
    lines += [f"{name:<24}{cells_by_class[name]:>8}{chains[name]:>8}" for name in CLASSES]
    lines.append(f"{'all':<24}{total:>8}{sum(chains.values()):>8}")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
