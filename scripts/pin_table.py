#!/usr/bin/env python3
"""First and last pin centre of each pin group of the hub's order, from a
DEF, as the rows of the integration notes' pin tables."""
import argparse
import re

GROUPS = [
    ("west", "APB control", ["pclk", "presetn", "psel", "penable", "pwrite"]),
    ("west", "APB address", [f"paddr[{b}]" for b in range(11, -1, -1)]),
    ("west", "APB write data", [f"pwdata[{b}]" for b in range(31, -1, -1)]),
    ("west", "APB read data", [f"prdata[{b}]" for b in range(31, -1, -1)]),
    ("west", "APB response", ["pready", "pslverr"]),
    ("west", "sample clock and reset", ["smpclk", "smp_rst_n"]),
    ("west", "digitizer", ["dig_valid"] + [f"dig_data[{b}]" for b in range(55, -1, -1)]),
    ("west", "results handshake", ["res_valid", "res_ready"]),
    ("west", "results data", [f"res_data[{b}]" for b in range(63, -1, -1)]),
    ("south", "test control", ["scanclk", "scan_en", "test_mode"]),
    ("south", "chain inputs", [f"scan_in[{b}]" for b in range(15, -1, -1)]),
    ("south", "chain outputs", [f"scan_out[{b}]" for b in range(15, -1, -1)]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins_section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    places = {}
    for entry in pins_section.split("\n    - ")[1:]:
        name = entry.split()[0]
        found = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if found:
            places[name] = (int(found.group(1)) / units, int(found.group(2)) / units)
    for edge, group, names in GROUPS:
        missing = [n for n in names if n not in places]
        if missing:
            raise SystemExit(f"pin_table: {missing[:3]} not placed in {args.def_file}")
        axis = 1 if edge == "west" else 0
        first, last = places[names[0]][axis], places[names[-1]][axis]
        print(f"{edge}\t{group}\t{first:,.2f}\t{last:,.2f}")
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    print("die\t" + " x ".join(f"{int(die.group(i)) / units:,.2f}" for i in (3, 4)))


if __name__ == "__main__":
    main()
