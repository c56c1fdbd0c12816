#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parents[1]
sys.path.insert(0, str(HERE))
import make_bench  # noqa: E402


# CHAIN LIST FAULTS
def read_rows(path):
    header = []
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            header.append(line)
        else:
            chain, position, name, root = line.split("\t")
            rows.append([int(chain), int(position), name, root])
    return header, rows


def write_rows(path, header, rows):
    rows = sorted(rows, key=lambda row: (row[0], row[1]))
    text = [*header, *("\t".join(str(field) for field in row) for row in rows)]
    Path(path).write_text("\n".join(text) + "\n")


def chain_rows(rows, chain):
    return sorted((row for row in rows if row[0] == chain), key=lambda row: row[1])


def missing_flop(rows):
    victim = chain_rows(rows, 5)[100]
    rows.remove(victim)
    for row in rows:
        if row[0] == 5 and row[1] > 100:
            row[1] -= 1
    return rows


# Two flops of chain 3 that load different bits change places in the list.
def swapped_order(rows):
    members = chain_rows(rows, 3)
    longest = max(len(chain_rows(rows, chain)) for chain in range(make_bench.CHAINS))
    cycles = longest + make_bench.MARGIN
    pattern = make_bench.load_pattern(3, cycles)
    for position in range(10, len(members) - 1):
        if pattern[cycles - 1 - position] != pattern[cycles - 2 - position]:
            first, second = members[position], members[position + 1]
            first[2], second[2] = second[2], first[2]
            return rows
    raise RuntimeError("no neighbours on chain 3 load different bits")


def moved_flop(rows):
    length = len(chain_rows(rows, 3))
    last = chain_rows(rows, 2)[-1]
    last[0] = 3
    last[1] = length
    return rows


# NETLIST FAULTS
def instance_span(text, name):
    match = re.search(r"\n (\S+) \\" + re.escape(name) + r" +\((.*?)\);", text, re.S)
    if not match:
        raise RuntimeError(f"instance {name} not found in the netlist")
    return match


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*?)\)", statement)
    if not match:
        raise RuntimeError(f"pin {pin} not found")
    return match


def rewire(text, name, pin, net):
    match = instance_span(text, name)
    statement = match.group(0)
    old = pin_net(statement, pin)
    changed = statement[:old.start(1)] + net + " " + statement[old.end(1):]
    return text[:match.start()] + changed + text[match.end():]


# Chain 7 skips one flop: position 200 takes its scan data from position 198.
def broken_stitch(text, rows):
    members = chain_rows(rows, 7)
    source = instance_span(text, members[198][2]).group(0)
    q_net = pin_net(source, "Q").group(1).strip()
    return rewire(text, members[200][2], "SCD", q_net)


# The SMPCLK scan select takes SCANCLK in capture too, so SMPCLK and DSPCLK
# flops miss the capture pulse while shifting still works.
def stuck_select(text, rows):
    tie = re.search(r"sky130_fd_sc_hd__conb_1 \S+ +\(\.HI\(([^()]*?)\)\);", text)
    if not tie:
        raise RuntimeError("no tie-high cell in the netlist")
    return rewire(text, "u_clkgen.u_smp_select.u_cell", "S", tie.group(1).strip())


FAULTS = [
    ("missing_flop", "chains", missing_flop, r"scan flops of the netlist are on no chain"),
    ("swapped_order", "chains", swapped_order, r"^load: \d+ flops compared, [1-9]\d* wrong"),
    ("moved_flop", "chains", moved_flop, r"^shift: chain +2 .* [1-9]\d* wrong"),
    ("broken_stitch", "netlist", broken_stitch, r"^shift: chain +7 .* [1-9]\d* wrong"),
    ("stuck_select", "netlist", stuck_select, r"^capture: .*, [1-9]\d* wrong$"),
]


def main():
    parser = argparse.ArgumentParser(description="Run the scan shift simulation on broken copies of a netlist and chain list.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, rows = read_rows(args.chains)
    netlist_text = Path(args.netlist).read_text()
    make = os.environ.get("MAKE", "make")
    caught = 0
    missed = 0
    for name, kind, build, evidence in FAULTS:
        folder = Path(args.out).absolute() / name
        folder.mkdir(parents=True, exist_ok=True)
        fault_rows = [list(row) for row in rows]
        netlist = Path(args.netlist).absolute()
        chains = folder / "scan_chains.txt"
        if kind == "chains":
            write_rows(chains, header, build(fault_rows))
        else:
            write_rows(chains, header, fault_rows)
            netlist = folder / "dcr.v"
            netlist.write_text(build(netlist_text, fault_rows))
        run = subprocess.run(
            [make, "--no-print-directory", "-C", str(REPOSITORY), "scan-sim", f"SCAN_NETLIST={netlist}",
             f"SCAN_CHAINS={chains}", f"SCAN_DIR={folder / 'sim'}"],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        report = run.stdout
        log = folder / "sim" / "scan_shift.log"
        if log.exists():
            report += log.read_text()
        (folder / "run.log").write_text(report)
        if run.returncode != 0 and re.search(evidence, report, re.M):
            caught += 1
            print(f"PASS {name}: scan-sim failed with exit {run.returncode} and the expected report")
        else:
            missed += 1
            print(f"FAIL {name}: scan-sim exit {run.returncode}, expected report {'found' if re.search(evidence, report, re.M) else 'missing'}, see {folder / 'run.log'}")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
