#!/usr/bin/env python3
"""Predicted power of revision 0x04 from release 1.3's instance power and the
port access counts of the port clock simulation."""
import argparse
import re
import sys

PERIOD_NS = {"workload": 12.5, "half": 25.0}
MACRO_MW = 5.0


def read_instances(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = {name: header.index(name) for name in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")}
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            cells[fields[columns["instance"]]] = {
                "cell": fields[columns["cell"]],
                **{key: float(fields[columns[key]]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")},
            }
    return cells


def read_ports(path):
    ports = {}
    pattern = re.compile(r"^PORT CLOCKS (u_\w+) port (\d): cycles (\d+) accesses (\d+) edges (\d+)$")
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            unit, port, cycles, accesses, _ = match.groups()
            ports[(unit, int(port))] = (int(cycles), int(accesses))
    if len(ports) != 16 or "PORT CLOCKS PASS" not in open(path).read():
        sys.exit(f"{path}: expected sixteen ports and the PASS line")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--power-mw", type=float, required=True, help="release 1.3's sign-off figure")
    parser.add_argument("--workload", required=True)
    parser.add_argument("--half", required=True)
    args = parser.parse_args()

    cells = read_instances(args.instances)
    macros = {name.split(".")[0]: data for name, data in cells.items() if "sky130_sram" in data["cell"]}
    gate_mw = cells["u_clkgen.u_gate_full.u_cell"]["total_w"]

    for run, path in (("workload", args.workload), ("half", args.half)):
        ports = read_ports(path)
        print(f"## {run}: port duty and predicted macro power (mW)")
        before = after = 0.0
        for unit in sorted(macros):
            data = macros[unit]
            duty = [ports[(unit, port)][1] / ports[(unit, port)][0] for port in (0, 1)]
            # The views charge the clock pins' energy as internal power, half
            # of it at each port, on every edge.
            rate = PERIOD_NS["workload"] / PERIOD_NS[run]
            gated = data["internal_w"] * rate / 2 * (duty[0] + duty[1])
            new = gated + data["switching_w"] + data["leakage_w"]
            ungated = data["internal_w"] * rate + data["switching_w"] + data["leakage_w"]
            before += ungated
            after += new
            print(f"{unit} duty {duty[0]:.4f} {duty[1]:.4f} ungated {ungated:.3f} gated {new:.3f}")
        print(f"macros {before:.3f} -> {after:.3f} ({before - after:.3f} less)")
        if run == "workload":
            added = 16 * gate_mw
            predicted = args.power_mw - (before - after) + added
            print(f"sixteen port gates at most {added:.3f} (each as the full-rate gate, {gate_mw:.4f})")
            print(f"predicted dcr_lp {predicted:.2f} mW against {args.power_mw:.2f} (goal 85.0)")
        print()


if __name__ == "__main__":
    main()
