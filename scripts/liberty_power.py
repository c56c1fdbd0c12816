#!/usr/bin/env python3
"""Writes the sign-off's workload power into the block's Liberty model at the power check's corner."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report.get("figures", {})
    for name in ("power_mw", "leakage_power_mw", "workload_ns", "period_smpclk_ns"):
        if not isinstance(figures.get(name), (int, float)):
            sys.exit(f"{args.report}: no figure {name}")
    power = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    if not power or report["checks"]["power"]["status"] != "pass":
        sys.exit(f"{args.report}: the power check did not pass")
    corner = re.search(r"corner (\S+)", power[0]).group(1)
    if corner not in args.lib:
        sys.exit(f"{args.lib} is not the model of the power check's corner {corner}")

    text = open(args.lib).read()
    if "cell_leakage_power" in text or "internal_power" in text:
        sys.exit(f"{args.lib} already carries power")
    leakage_nw = figures["leakage_power_mw"] * 1e6
    # Dynamic energy of one clock cycle in pJ (1 pF times 1 V squared).
    energy_pj = (figures["power_mw"] - figures["leakage_power_mw"]) * figures["period_smpclk_ns"]

    cell = re.search(r"\n(\s*)cell\s*\(\s*\"?\w+\"?\s*\)\s*\{\n", text)
    if not cell:
        sys.exit(f"{args.lib}: no cell group")
    indent = cell.group(1) + "  "
    note = (f"{indent}/* Power of the full-rate workload ({figures['power_mw']:.2f} mW at {corner}, the specification's "
            f"5 mW per macro included), written by scripts/liberty_power.py */\n"
            f"{indent}cell_leakage_power : {leakage_nw:.1f};\n")
    text = text[:cell.end()] + note + text[cell.end():]

    pin = re.search(r"\n(\s*)pin\(\"%s\"\)\s*\{\n" % re.escape(args.clock), text)
    if not pin:
        sys.exit(f"{args.lib}: no pin {args.clock}")
    inner = pin.group(1) + "  "
    group = (f"{inner}internal_power () {{\n"
             f"{inner}  rise_power (scalar) {{\n{inner}    values (\"{energy_pj:.3f}\");\n{inner}  }}\n"
             f"{inner}  fall_power (scalar) {{\n{inner}    values (\"0.000\");\n{inner}  }}\n"
             f"{inner}}}\n")
    text = text[:pin.end()] + group + text[pin.end():]
    open(args.out, "w").write(text)
    print(f"liberty power: leakage {leakage_nw:.1f} nW, {energy_pj:.3f} pJ per {args.clock} cycle, "
          f"{figures['power_mw']:.2f} mW at {corner}, into {args.out}")


if __name__ == "__main__":
    main()
