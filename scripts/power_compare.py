#!/usr/bin/env python3
"""Half-rate power of a layout against its full-rate power, from two sign-off reports of the same layout."""
import argparse
import json
import sys


def load(path, mode):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {mode}: cannot read {path}: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        sys.exit(f"FAIL {mode}: {path} gives no power_mw")
    layout = {name: digest for name, digest in report.get("inputs", {}).items()
              if name.endswith((".def", ".gds"))}
    if not layout:
        sys.exit(f"FAIL {mode}: {path} names no layout among its inputs")
    return report.get("name"), power, layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--half", required=True)
    args = parser.parse_args()

    full_name, full, full_layout = load(args.full, "full")
    half_name, half, half_layout = load(args.half, "half")
    if full_layout != half_layout:
        sys.exit(f"FAIL layout: {full_name} and {half_name} were run on different layouts")
    print(f"full rate ({full_name}): {full:.2f} mW")
    print(f"half rate ({half_name}): {half:.2f} mW")
    if half >= full:
        sys.exit(f"FAIL half-rate power {half:.2f} mW is not below full-rate power {full:.2f} mW")
    print(f"PASS half-rate power is {full - half:.2f} mW ({100 * (full - half) / full:.1f} %) below full rate, same layout")


if __name__ == "__main__":
    main()
