#!/usr/bin/env python3
"""Plants faults in copies of the half-rate report; the power comparison must fail on each."""
import argparse
import copy
import json
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--half", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", required=True)
    args = parser.parse_args()

    check = shlex.split(args.check)
    clean = subprocess.run(check + ["--full", args.full, "--half", args.half], capture_output=True, text=True)
    if clean.returncode != 0:
        sys.exit(f"the comparison fails on the clean reports:\n{clean.stdout}{clean.stderr}")

    full = json.load(open(args.full))
    half = json.load(open(args.half))
    faults = {}
    above = copy.deepcopy(half)
    above["figures"]["power_mw"] = full["figures"]["power_mw"] + 0.01
    faults["half_above_full"] = above
    equal = copy.deepcopy(half)
    equal["figures"]["power_mw"] = full["figures"]["power_mw"]
    faults["half_equal_full"] = equal
    other = copy.deepcopy(half)
    for name in other["inputs"]:
        if name.endswith(".def"):
            other["inputs"][name] = "0" * 64
    faults["other_layout"] = other
    missing = copy.deepcopy(half)
    del missing["figures"]["power_mw"]
    faults["no_power_figure"] = missing

    failed = 0
    for name, report in faults.items():
        path = os.path.join(args.out, f"{name}.json")
        json.dump(report, open(path, "w"))
        result = subprocess.run(check + ["--full", args.full, "--half", path], capture_output=True, text=True)
        caught = result.returncode != 0
        lines = (result.stdout + result.stderr).strip().splitlines()
        print(f"{'caught' if caught else 'MISSED'} {name}: {lines[-1] if lines else 'no output'}")
        failed += not caught
    if failed:
        sys.exit(f"{failed} planted faults passed the comparison")
    print(f"all {len(faults)} planted faults fail the comparison")


if __name__ == "__main__":
    main()
