#!/usr/bin/env python3
"""Cases for scripts/check_gate_enables.py: one layout that must pass and one bad input for each way the
proof can break, each of which must fail with its own problem. Writes the cases into --work, runs the
check on each with the kit's Liberty files given on the command line, and fails unless every verdict is
the expected one."""
import argparse
import subprocess
import sys
from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cases ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
"""

# a gate fed from scan_en through two buffers, and a second through two inverters
GOOD = {
    "components": [("buf_root", "BUFx4_ASAP7_75t_R"), ("buf_leaf", "BUFx2_ASAP7_75t_L"),
                   ("inv_a", "INVx1_ASAP7_75t_R"), ("inv_b", "INVx2_ASAP7_75t_SL"),
                   ("u_gate_a", "ICGx2_ASAP7_75t_R"), ("u_gate_b", "ICGx4DC_ASAP7_75t_L"),
                   ("u_flop", "DFFHQNx1_ASAP7_75t_R")],
    "ports": [("scan_en", "INPUT"), ("clk", "INPUT"), ("en", "INPUT"), ("test_mode", "INPUT")],
    "nets": [("scan_en", [("PIN", "scan_en"), ("buf_root", "A"), ("inv_a", "A")]),
             ("se_root", [("buf_root", "Y"), ("buf_leaf", "A")]),
             ("se_leaf", [("buf_leaf", "Y"), ("u_gate_a", "SE")]),
             ("se_inv", [("inv_a", "Y"), ("inv_b", "A")]),
             ("se_twice", [("inv_b", "Y"), ("u_gate_b", "SE")]),
             ("clk", [("PIN", "clk"), ("u_gate_a", "CLK"), ("u_gate_b", "CLK")]),
             ("en", [("PIN", "en"), ("u_gate_a", "ENA"), ("u_gate_b", "ENA")]),
             ("gclk", [("u_gate_a", "GCLK"), ("u_flop", "CLK")])],
}

SDC = """set_case_analysis 1 [get_ports scan_en]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICGx*"] -filter "name == ENA"]
set_false_path -hold -to $gate_enables
"""

# a clock gate whose latch follows ENA even with SE high
BAD_LIBERTY = """library (bad_gates) {
  cell (ICGx9BAD_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \\
       table : "L L L : - : L , \\
                L L H : - : L ,\\
                L H L : - : H ,\\
                L H H : - : H ,\\
                H - - : - : N "; }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
    }
    pin (CLK) {
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
  }
}
"""


def write_def(path, case):
    lines = [HEADER, f"COMPONENTS {len(case['components'])} ;"]
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in case["components"]]
    lines += ["END COMPONENTS", f"PINS {len(case['ports'])} ;"]
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;" for name, direction in case["ports"]]
    lines += ["END PINS", f"NETS {len(case['nets'])} ;"]
    for name, connections in case["nets"]:
        lines.append(f"    - {name} " + " ".join(f"( {a} {b} )" for a, b in connections) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def variant(change):
    case = {key: [tuple(item) if not isinstance(item, tuple) else item for item in value]
            for key, value in GOOD.items()}
    case = {"components": list(case["components"]), "ports": list(case["ports"]),
            "nets": [(name, list(connections)) for name, connections in case["nets"]]}
    change(case)
    return case


def replace_net(case, name, connections):
    case["nets"] = [(net, connections if net == name else pins) for net, pins in case["nets"]]


def odd_inversion(case):
    # the second inverter becomes a buffer, so gate b sees scan_en inverted
    case["components"] = [(n, "BUFx2_ASAP7_75t_SL" if n == "inv_b" else m) for n, m in case["components"]]


def tie_low(case):
    case["components"].append(("tie", "TIELOx1_ASAP7_75t_R"))
    replace_net(case, "se_leaf", [("buf_leaf", "Y")])
    case["nets"].append(("se_tied", [("tie", "L"), ("u_gate_a", "SE")]))


def through_logic(case):
    # SE taken from scan_en AND test_mode
    case["components"].append(("and_se", "AND2x2_ASAP7_75t_R"))
    replace_net(case, "se_leaf", [("buf_leaf", "Y"), ("and_se", "A")])
    case["nets"].append(("tm", [("PIN", "test_mode"), ("and_se", "B")]))
    case["nets"].append(("se_and", [("and_se", "Y"), ("u_gate_a", "SE")]))


def other_port(case):
    replace_net(case, "se_leaf", [("buf_leaf", "Y")])
    case["nets"].append(("tm", [("PIN", "test_mode"), ("u_gate_a", "SE")]))


def floating(case):
    replace_net(case, "se_leaf", [("u_gate_a", "SE")])


def two_drivers(case):
    case["components"].append(("buf_extra", "BUFx2_ASAP7_75t_R"))
    replace_net(case, "se_leaf", [("buf_leaf", "Y"), ("buf_extra", "Y"), ("u_gate_a", "SE")])
    replace_net(case, "scan_en", [("PIN", "scan_en"), ("buf_root", "A"), ("inv_a", "A"), ("buf_extra", "A")])


def bad_gate(case):
    case["components"] = [(n, "ICGx9BAD_ASAP7_75t_R" if n == "u_gate_a" else m) for n, m in case["components"]]


def no_gates(case):
    case["components"] = [(n, "DHLx1_ASAP7_75t_R" if n.startswith("u_gate") else m) for n, m in case["components"]]
    for name in ("se_leaf", "se_twice", "en"):
        replace_net(case, name, [c for c in dict(case["nets"])[name] if not c[0].startswith("u_gate")])
    replace_net(case, "clk", [("PIN", "clk")])
    replace_net(case, "gclk", [("u_flop", "CLK")])


CASES = [
    ("good", variant(lambda case: None), SDC, "PASS", None),
    ("odd_inversion", variant(odd_inversion), SDC, "FAIL", "SE is scan_en inverted"),
    ("tie_low", variant(tie_low), SDC, "FAIL", "neither a buffer nor an inverter"),
    ("through_logic", variant(through_logic), SDC, "FAIL", "neither a buffer nor an inverter"),
    ("other_port", variant(other_port), SDC, "FAIL", "SE comes from port test_mode"),
    ("floating", variant(floating), SDC, "FAIL", "has 0 drivers"),
    ("two_drivers", variant(two_drivers), SDC, "FAIL", "has 2 drivers"),
    ("bad_gate", variant(bad_gate), SDC, "FAIL", "with CLK low and SE high IQ is L"),
    ("no_gates", variant(no_gates), SDC, "FAIL", "has no ICGx* clock gate"),
    ("no_case_analysis", variant(lambda case: None), SDC.replace("set_case_analysis 1", "set_case_analysis 0"),
     "FAIL", "no 'set_case_analysis 1 [get_ports scan_en]'"),
    ("other_false_path", variant(lambda case: None), SDC.replace("-to $gate_enables", "-to [all_registers]"),
     "FAIL", "no 'set_false_path -hold -to $gate_enables'"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--check", default=str(Path(__file__).resolve().parents[2] / "scripts/check_gate_enables.py"))
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "bad_gates.lib").write_text(BAD_LIBERTY)
    misses = 0
    for name, case, sdc, expected, message in CASES:
        write_def(work / f"{name}.def", case)
        (work / f"{name}.sdc").write_text(sdc)
        result = subprocess.run([sys.executable, arguments.check, "--def", str(work / f"{name}.def"),
                                 "--sdc", str(work / f"{name}.sdc"), "--report", str(work / f"{name}.rpt"),
                                 *arguments.liberty, str(work / "bad_gates.lib")],
                                capture_output=True, text=True)
        report = (work / f"{name}.rpt").read_text() if (work / f"{name}.rpt").exists() else ""
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        found = message is None or message in report
        ok = verdict == expected and found and (expected == "FAIL" or report.rstrip().splitlines()[-1].startswith("PASS"))
        misses += not ok
        print(f"{'ok' if ok else 'MISS':<5}{name:<18}expected {expected}, got {verdict}"
              + ("" if found else f", no problem '{message}'"))
    print(f"{'PASS' if not misses else 'FAIL'} gate enable cases: {len(CASES) - misses} of {len(CASES)} as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
