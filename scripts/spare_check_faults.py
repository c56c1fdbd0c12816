#!/usr/bin/env python3
"""Plant faults in a routed DEF with spares and see the spare check fail.

Each fault must fail the check on the item named beside it. A fault that
the check passes, or one that could not be planted, fails this script.
"""
import argparse
import math
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import read_def  # noqa: E402


def choose(def_file):
    """The grid cluster with the most logic cells within half a pitch, and
    the first cluster in name order for the other faults."""
    units, site_width, components, nets = read_def(def_file)
    centres = {}
    logic = []
    for name, (master, x, y, orient) in components.items():
        match = re.match(r"spare_(r\d+c\d+)_", name)
        if match:
            centres.setdefault(match.group(1), []).append((x / units, y / units))
        elif "__fill" not in master and "__tap" not in master and "sram" not in master:
            logic.append((x / units, y / units))
    if not centres:
        sys.exit("spare_check_faults: no grid cluster in the DEF")
    crowd = {}
    for cluster, points in centres.items():
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        crowd[cluster] = sum(1 for x, y in logic if abs(x - cx) < 90 and abs(y - cy) < 90 and math.hypot(x - cx, y - cy) < 90)
    busiest = max(sorted(crowd), key=lambda c: crowd[c])
    return busiest, sorted(centres)[0]


def plant(lines, fault, busiest, first):
    out = []
    section = None
    planted = 0
    state = {}
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("COMPONENTS"):
            section = "components"
        elif stripped.startswith("NETS"):
            section = "nets"
        elif stripped.startswith("END "):
            section = None
        if fault == "cluster_removed" and section == "components" and stripped.startswith(f"- spare_{busiest}_"):
            planted += 1
            continue
        if fault == "cluster_removed" and section == "nets" and re.search(rf"\( spare_{busiest}_\S+ \S+ \)", line):
            line = re.sub(rf"\( spare_{busiest}_\S+ \S+ \)", "", line)
        if fault == "input_untied" and section == "nets" and f"( spare_{first}_nand2_1_0 A )" in line:
            line = line.replace(f"( spare_{first}_nand2_1_0 A )", "")
            planted += 1
        # A used spare with a floating input: its output on a signal net and
        # one input taken off the tie.
        if fault == "used_floating" and section == "nets":
            if f"( spare_{first}_nor2_1_0 A )" in line:
                line = line.replace(f"( spare_{first}_nor2_1_0 A )", "")
                planted += 1
            elif line.strip().startswith("- ") and not line.strip().startswith("- spare_") and not state.get("done"):
                line = re.sub(r"^(\s*- \S+)", rf"\1 ( spare_{first}_nor2_1_0 Y )", line)
                state["done"] = True
        # A spare diode moved onto a signal net mends an antenna: no fault.
        if fault == "diode_in_use" and section == "nets":
            if f"( spare_{first}_diode_2_0 DIODE )" in line:
                line = line.replace(f"( spare_{first}_diode_2_0 DIODE )", "")
                planted += 1
            elif line.strip().startswith("- ") and not line.strip().startswith("- spare_") and not state.get("done"):
                line = re.sub(r"^(\s*- \S+)", rf"\1 ( spare_{first}_diode_2_0 DIODE )", line)
                state["done"] = True
        if fault == "spare_flop" and section == "components" and stripped.startswith(f"- spare_{first}_inv_2_1 "):
            line = line.replace("sky130_fd_sc_hd__inv_2", "sky130_fd_sc_hd__dfxtp_1")
            planted += 1
        out.append(line)
    if not planted:
        sys.exit(f"spare_check_faults: {fault} could not be planted")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", required=True, help="the check's command line without --def")
    args = parser.parse_args()
    lines = open(args.def_file).readlines()
    busiest, first = choose(args.def_file)
    print(f"INFO cluster {busiest} taken out, cluster {first} for the tie and flop faults")
    expected = {"cluster_removed": "distance", "input_untied": "ties", "spare_flop": "no spare flop",
                "used_floating": "ties", "diode_in_use": None}
    failed = 0
    for fault, item in expected.items():
        path = f"{args.out}/{fault}.def"
        open(path, "w").writelines(plant(lines, fault, busiest, first))
        result = subprocess.run(shlex.split(args.check) + ["--def", path], capture_output=True, text=True)
        if item is None:
            caught = result.returncode == 0
            print(f"{'PASS' if caught else 'FAIL'} {fault}: the check "
                  f"{'passes' if caught else 'does not pass'} a spare diode on a signal net (exit {result.returncode})")
        else:
            caught = result.returncode == 1 and any(line.startswith(f"FAIL {item}") for line in result.stdout.splitlines())
            print(f"{'PASS' if caught else 'FAIL'} {fault}: the check "
                  f"{'fails on' if caught else 'does not fail on'} its {item} item (exit {result.returncode})")
        if not caught:
            print(result.stdout + result.stderr)
            failed += 1
    print(f"{failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
