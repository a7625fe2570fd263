#!/usr/bin/env python3
"""Job file of an equivalence check of a netlist against its RTL reference, with both in in/."""

import argparse


def listed(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="active-low reset input")
    parser.add_argument("--reset-cycles", type=int, default=24)
    parser.add_argument("--findings", required=True, help="findings of the reference")
    parser.add_argument("--wall", type=int, default=3000, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    # an x in the reference (a read past the end of an array, say) may take any value that
    # serves, as the reference's own findings allow
    kinds = {line.split()[0] for line in open(args.findings) if line.strip()}
    unknowns = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(args.libraries)}",
        "mode: replace",
        f"golden_x: {unknowns}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.reset:
        lines.append("reset: {" + ", ".join(f"{name}: 0" for name in args.reset) + "}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
