#!/usr/bin/env python3
"""Hold a laid-out level and its flow settings to the floorplan and scan targets of the specification.

Usage: check_floorplan.py {tile,top} --def LAYOUT.def --settings flow/LEVEL/settings.tcl [--lef BLOCK.lef]

Exits 0 when every check passes, 1 on any miss and 2 on an input that cannot be read.
"""

import argparse
import glob
import os
import re
import sys

# the specification's targets
TARGETS = {
    "tile": {"top_layer": "M6", "chains": 8, "balance": 0.10, "utilization": 0.62},
    "top": {"top_layer": "M7", "chains": 8, "balance": 0.10, "channel": 12.0, "aspect": 2.0,
            "tex_share": 0.75, "sram_margin": 10.0},
}
TOP_WEST = ("vtx_wr_", "ray_", "apb_", "scan_", "clk", "rst_n", "apb_clk", "apb_rst_n")
TOP_EAST = ("srv_rd_",)
TILE_MASTER = "vcu_tile"
SRAM_MASTER = "fakeram_256x128"
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
SCAN_OUTPUTS = {"SDF": "QN", "DLL": "Q", "DHL": "Q"}


class Unreadable(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise Unreadable(f"not a metal layer: {name!r}")
    return int(match.group(1))


def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    except OSError as error:
        raise Unreadable(f"settings: {error}") from error
    if not settings:
        raise Unreadable(f"settings: nothing set in {path}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF: {error}") from error
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF: {error}") from error
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"DEF: no units or die area in {path}")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "components": {}, "pins": {},
              "nets": {}, "rows": [], "routed_layers": set()}

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    for item in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        name = match.group(1).replace("\\", "")
        design["components"][name] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": ORIENT.get(place.group(4), place.group(4)) if place else None,
        }
    for item in statements(section("PINS")):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item
        if special:
            continue
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    for item in statements(section("NETS")):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", item):
            design["routed_layers"].add(layer)
    if not design["components"] or not design["pins"]:
        raise Unreadable(f"DEF: no components or pins in {path}")
    return design


class Checker:
    def __init__(self):
        self.misses = 0
        self.lines = []

    def check(self, name, passed, detail):
        self.lines.append(f"{'pass' if passed else 'MISS'}  {name}: {detail}")
        if not passed:
            self.misses += 1

    def note(self, name, detail):
        self.lines.append(f"note  {name}: {detail}")


def trace_chains(design, count):
    """Follow each chain from scan_in[k] to scan_out[k] through scan flops, lockup latches, buffers and inverters."""
    components = design["components"]
    sinks = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                outputs.setdefault(("PIN", pin), net)
            else:
                sinks.setdefault(net, []).append((inst, pin))
                outputs[(inst, pin)] = net
    pin_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_nets[pin] = net

    def output_net(inst):
        master = components[inst]["master"]
        for prefix, pin in SCAN_OUTPUTS.items():
            if master.startswith(prefix):
                return outputs.get((inst, pin))
        return outputs.get((inst, "Y"))

    def next_step(net):
        # the chain's next cell may sit behind buffers that repair put on a net that also feeds logic
        frontier = [net]
        visited = {net}
        for _ in range(16):
            following = []
            for current in frontier:
                if current == end_net:
                    return None, True
                for inst, pin in sinks.get(current, []):
                    master = components.get(inst, {}).get("master", "")
                    if (master.startswith("SDF") and pin == "SI") or (master.startswith(("DLL", "DHL")) and pin == "D"):
                        return inst, False
                for inst, pin in sinks.get(current, []):
                    master = components.get(inst, {}).get("master", "")
                    if master.startswith(("BUF", "INV", "HB")) and pin == "A":
                        out = outputs.get((inst, "Y"))
                        if out and out not in visited:
                            visited.add(out)
                            following.append(out)
            frontier = following
            if not frontier:
                break
        return None, False

    chains = []
    for index in range(count):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        net = pin_nets.get(start)
        end_net = pin_nets.get(end)
        flops = 0
        seen = set()
        complete = False
        while net is not None and net not in seen:
            seen.add(net)
            step, complete = next_step(net)
            if step is None:
                break
            if components[step]["master"].startswith("SDF"):
                flops += 1
            net = output_net(step)
        chains.append((flops, complete))
    return chains


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_tile(design, settings, sizes, checker):
    target = TARGETS["tile"]
    x0, y0, x1, y1 = design["die"]
    cells = [c for c in design["components"].values() if c["master"] in sizes
             and not c["master"].startswith(("TAP", "DECAP", "FILLER"))]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    rows = design["rows"]
    if not rows:
        raise Unreadable("DEF: the tile has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    planned = float(settings.get("target_utilization", "nan"))
    checker.check("utilization target", abs(planned - target["utilization"]) < 1e-6,
                  f"flow plans {planned:.0%}, specification {target['utilization']:.0%}")
    # the target is given in whole percent, so the routed tile must read it when rounded
    checker.check("utilization", round(utilization * 100) == round(target["utilization"] * 100),
                  f"cells {area:.1f} um2 without taps and fill over a core of {core_area:.1f} um2: {utilization:.1%}, "
                  f"target {target['utilization']:.0%}")

    outside = [n for n, c in design["components"].items() if c["master"] in sizes and c["placed"]
               and not (core[0] - 1e-3 <= c["x"] and c["x"] + sizes[c["master"]][0] <= core[2] + 1e-3
                        and core[1] - 1e-3 <= c["y"] and c["y"] + sizes[c["master"]][1] <= core[3] + 1e-3)]
    checker.check("keep-outs", not outside, f"{len(outside)} cells outside the core margins")

    signals = {n: p for n, p in design["pins"].items() if n not in ("VDD", "VSS")}
    off = [n for n, p in signals.items() if p["y"] is None or abs(p["y"] - y1) > 1.0]
    checker.check("pin side", not off, f"{len(signals) - len(off)} of {len(signals)} signal pins on the north edge"
                  + (f", first off: {off[0]}" if off else ""))


def check_top(design, settings, sizes, checker):
    target = TARGETS["top"]
    x0, y0, width, height = design["die"]
    checker.check("outline", abs(width / height - target["aspect"]) < 1e-3,
                  f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1")

    tiles = {n: c for n, c in design["components"].items() if c["master"] == TILE_MASTER}
    if len(tiles) != 8 or TILE_MASTER not in sizes:
        raise Unreadable(f"DEF or LEF: {len(tiles)} tiles, tile size {'known' if TILE_MASTER in sizes else 'unknown'}")
    tile_width, tile_height = sizes[TILE_MASTER]
    north = [tiles[f"u_tile_{i}"] for i in range(4)]
    south = [tiles[f"u_tile_{i}"] for i in range(4, 8)]
    wrong = [f"u_tile_{i}" for i, c in enumerate(north + south) if c["orient"] != ("MX" if i < 4 else "R0")]
    checker.check("tile orientation", not wrong, "north row MX, south row R0" + (f"; wrong: {wrong}" if wrong else ""))
    gaps = []
    flush = True
    for row, y in ((north, height - tile_height), (south, 0.0)):
        xs = [c["x"] for c in row]
        flush &= all(abs(c["y"] - y) < 1e-3 for c in row)
        flush &= abs(xs[0]) < 1e-3 and abs(xs[-1] + tile_width - width) < 1e-3
        gaps += [b - (a + tile_width) for a, b in zip(xs, xs[1:])]
    checker.check("tile channels", all(0 <= g <= target["channel"] for g in gaps),
                  f"{min(gaps):.3f} to {max(gaps):.3f} um between neighbours, west to east by index")
    checker.check("tiles flush", flush, "outer tiles on the die edges, rows on the north and south edges")

    srams = {n: c for n, c in design["components"].items() if c["master"] == SRAM_MASTER}
    if SRAM_MASTER not in sizes:
        raise Unreadable("LEF: no SRAM size")
    sram_width, sram_height = sizes[SRAM_MASTER]
    wrong = [n for n, c in srams.items() if c["orient"] not in ("R0", "MY")]
    checker.check("SRAM orientation", len(srams) == 8 and not wrong, f"{len(srams)} SRAMs upright, R0 or MY"
                  + (f"; wrong: {wrong}" if wrong else ""))
    spine = (tile_height, height - tile_height)
    rows = sorted({round(r[1], 3) for r in design["rows"]})
    margins = []
    for c in srams.values():
        below = [y for y in rows if y + 0.27 <= c["y"] + 1e-3]
        above = [y for y in rows if y >= c["y"] + sram_height - 1e-3]
        margins += [len(below) * 0.27, len(above) * 0.27]
    checker.check("rows beside SRAMs", min(margins) >= target["sram_margin"],
                  f"at least {min(margins):.2f} um of rows above and below every SRAM")

    blocks = [(c["x"], c["y"], c["x"] + sizes[c["master"]][0], c["y"] + sizes[c["master"]][1])
              for c in design["components"].values() if c["master"] in (TILE_MASTER, SRAM_MASTER)]
    stray = []
    for name, c in design["components"].items():
        if c["master"] in (TILE_MASTER, SRAM_MASTER) or c["master"] not in sizes or not c["placed"]:
            continue
        box = (c["x"], c["y"], c["x"] + sizes[c["master"]][0], c["y"] + sizes[c["master"]][1])
        if box[1] < spine[0] - 1e-3 or box[3] > spine[1] + 1e-3 or any(overlaps(box, b) for b in blocks):
            stray.append(name)
    checker.check("keep-outs", not stray, f"{len(stray)} cells outside the spine or over a macro"
                  + (f", first: {stray[0]}" if stray else ""))

    pins = design["pins"]
    misplaced = []
    for name, pin in pins.items():
        if pin["x"] is None:
            misplaced.append(name)
        elif name.startswith("tex_in"):
            if abs(pin["y"] - height) > 1.0:
                misplaced.append(name)
        elif name.startswith("tex_out"):
            if abs(pin["y"]) > 1.0:
                misplaced.append(name)
        elif name.startswith(TOP_EAST):
            if abs(pin["x"] - width) > 1.0 or not spine[0] <= pin["y"] <= spine[1]:
                misplaced.append(name)
        elif name.startswith(TOP_WEST) or name in TOP_WEST:
            if abs(pin["x"]) > 1.0 or not spine[0] <= pin["y"] <= spine[1]:
                misplaced.append(name)
    checker.check("pin sides", not misplaced, f"{len(pins) - len(misplaced)} of {len(pins)} pins on their edge"
                  + (f", first off: {misplaced[0]}" if misplaced else ""))
    clock = pins.get("clk")
    centre = (spine[0] + spine[1]) / 2
    checker.check("clock pin", clock is not None and abs(clock["y"] - centre) < 1.0,
                  f"clk at y {clock['y'] if clock else None}, spine centre line {centre:.2f}")

    bits = sorted(int(re.search(r"\[(\d+)\]", n).group(1)) for n in pins if n.startswith("tex_in["))
    middle = (width * (1 - target["tex_share"]) * 1.5, width - width * (1 - target["tex_share"]) * 1.5)
    apart = [b for b in bits if abs(pins[f"tex_in[{b}]"]["x"] - pins.get(f"tex_out[{b}]", {"x": -1})["x"]) > 1e-3]
    inside = [b for b in bits if middle[0] < pins[f"tex_in[{b}]"]["x"] < middle[1]]
    order = all(pins[f"tex_in[{a}]"]["x"] < pins[f"tex_in[{b}]"]["x"] for a, b in zip(bits, bits[1:]))
    layers = {pins[f"tex_in[{b}]"]["layer"] for b in bits} | {pins[f"tex_out[{b}]"]["layer"] for b in bits
                                                               if f"tex_out[{b}]" in pins}
    checker.check("texture pins", bits and not apart and not inside and order and layers == {"M7"},
                  f"{len(bits)} bits, {len(apart)} apart in x, {len(inside)} in the middle quarter "
                  f"({middle[0]:.1f} to {middle[1]:.1f} um), bit 0 westmost: {order}, layers {sorted(layers)}")

    cells = [c for c in design["components"].values() if c["master"] in sizes
             and c["master"] not in (TILE_MASTER, SRAM_MASTER) and not c["master"].startswith("TAP")]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    spine_area = width * (spine[1] - spine[0]) - len(srams) * sram_width * sram_height
    checker.note("utilization", f"placed cells {area:.0f} um2 over {spine_area:.0f} um2 of spine beside the SRAMs: "
                 f"{area / spine_area:.1%}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block the level places")
    parser.add_argument("--report", help="also write the results to this file")
    args = parser.parse_args()

    checker = Checker()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Unreadable("FLOW_HOME is not set, so the cell LEFs cannot be found")
        lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
        lefs = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs.append(os.path.join(lef_dir, f"{SRAM_MASTER}.lef"))
        sizes = read_lef_sizes(lefs + args.lef)
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
        target = TARGETS[args.level]

        top_layer = settings.get("max_routing_layer") or settings.get("signal_layers", "").split("-")[-1]
        checker.check("routing layers", layer_number(top_layer) <= layer_number(target["top_layer"]),
                      f"flow routes signals up to {top_layer}, specification {target['top_layer']}")
        high = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > layer_number(target["top_layer"]))
        pin_high = sorted({p["layer"] for p in design["pins"].values() if p["layer"]
                           and layer_number(p["layer"]) > layer_number(target["top_layer"])})
        checker.check("signal layers in the layout", not high and not pin_high,
                      f"wires above {target['top_layer']}: {high or 'none'}, pins above it: {pin_high or 'none'}")

        chains_setting = int(settings.get("scan_chains", "0"))
        checker.check("scan chains planned", chains_setting == target["chains"],
                      f"flow stitches {chains_setting}, specification {target['chains']}")
        chains = trace_chains(design, target["chains"])
        lengths = [flops for flops, _ in chains]
        broken = [index for index, (_, complete) in enumerate(chains) if not complete]
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
        scan_flops = sum(1 for c in design["components"].values() if c["master"].startswith("SDF"))
        checker.check("scan chains", not broken and sum(lengths) == scan_flops,
                      f"{len(chains) - len(broken)} of {len(chains)} complete, {sum(lengths)} of {scan_flops} "
                      f"scan flops on them" + (f", broken: {broken}" if broken else ""))
        checker.check("scan balance", spread <= target["balance"],
                      f"{min(lengths)} to {max(lengths)} flops, spread {spread:.1%}")

        if args.level == "tile":
            check_tile(design, settings, sizes, checker)
        else:
            check_top(design, settings, sizes, checker)
    except (Unreadable, KeyError, ValueError, AttributeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        sys.exit(2)

    verdict = f"{args.level}: {checker.misses} misses" if checker.misses else f"{args.level}: all checks pass"
    text = "\n".join(checker.lines + [verdict]) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if checker.misses else 0)


if __name__ == "__main__":
    main()
