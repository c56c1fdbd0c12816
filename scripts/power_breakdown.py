#!/usr/bin/env python3
"""Power of a signed-off block by unit, macro and clock branch, from the
sign-off's instance power and the routed DEF's connections."""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"__(s?df|dl|sdl(?!clkp))")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf|sdlclkp)")
GATE = re.compile(r"__sdlclkp")
OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N"}


def read_instances(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            cells[fields[0]] = (fields[1], float(fields[total]) * 1e3)
    if not cells:
        sys.exit(f"{path}: no instances")
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    """Driver and loads of every net, as (instance, pin) pairs."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    drivers = {}
    loads = collections.defaultdict(list)
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = unescape(block.split(None, 1)[0])
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+ ", block, maxsplit=1)[0]):
            if inst == "PIN":
                continue
            inst = unescape(inst)
            if pin in OUTPUTS:
                drivers[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))
    return drivers, loads


def unit_of(name):
    match = re.match(r"(u_fft\.u_engine_[^.]+|u_capture\.lane\[\d+\]|u_\w+)\.", name)
    return match.group(1) if match else "unnamed"


def kind_of(cell):
    if "sky130_sram" in cell:
        return "macro"
    if CLOCK_CELL.search(cell):
        return "clock"
    if SEQUENTIAL.search(cell):
        return "sequential"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_instances(args.instances)
    drivers, loads = read_nets(args.def_file)
    out = open(args.out, "w")
    total = sum(power for _, power in cells.values())
    out.write(f"# instances {len(cells)}, Liberty power {total:.3f} mW\n")

    # UNITS
    # Synthesis names only registers and instantiated cells. Every other cell
    # takes the unit of most of its neighbours on nets of up to 32 pins, round
    # by round, as the placement's correction region does.
    unit = {name: unit_of(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for net, pins in loads.items():
        members = [inst for inst, _ in pins]
        if net in drivers:
            members.append(drivers[net][0])
        if len(members) > 32:
            continue
        for inst in members:
            if unit.get(inst) == "unnamed":
                neighbours[inst].extend(other for other in members if other != inst)
    for _ in range(20):
        changed = 0
        for inst, others in neighbours.items():
            votes = collections.Counter(unit[o] for o in others if unit.get(o, "unnamed") != "unnamed")
            if votes:
                best = votes.most_common(1)[0][0]
                if unit[inst] != best:
                    unit[inst] = best
                    changed += 1
        if not changed:
            break
    table = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, power) in cells.items():
        table[unit[name]][kind_of(cell)] += power
    out.write("\n## units (mW)\nunit macro sequential clock combinational total\n")
    for unit in sorted(table, key=lambda u: -sum(table[u].values())):
        row = table[unit]
        out.write(f"{unit} " + " ".join(f"{row[k]:.3f}" for k in ("macro", "sequential", "clock", "combinational"))
                  + f" {sum(row.values()):.3f}\n")

    # MACROS
    out.write("\n## macros (mW)\n")
    for name, (cell, power) in sorted(cells.items()):
        if kind_of(cell) == "macro":
            out.write(f"{name} {cell} {power:.3f}\n")

    # CLOCK BRANCHES
    # Each clock buffer counts to the nearest clock gate or root above it,
    # and each sink to the gate or root whose branch reaches it.
    net_of_output = {}
    input_nets = collections.defaultdict(list)
    for net, (inst, pin) in drivers.items():
        net_of_output[inst] = net
    for net, pins in loads.items():
        for inst, pin in pins:
            input_nets[inst].append(net)
    roots = [name for name, (cell, _) in cells.items() if GATE.search(cell)]
    roots += [name for name in cells if re.search(r"u_clkgen\.u_(smp_select|p_select|dsp_mux)\.", name)]
    out.write("\n## clock branches (mW): root buffers buffer_mw sinks sink_mw\n")
    for root in sorted(roots):
        buffers, sinks = 0, 0
        buffer_power, sink_power = 0.0, 0.0
        frontier = [net_of_output.get(root)]
        seen = set()
        reached = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst not in cells:
                    continue
                cell, power = cells[inst]
                if GATE.search(cell) or inst in roots:
                    continue
                if CLOCK_CELL.search(cell) or inst.startswith("clkbuf_"):
                    buffers += 1
                    buffer_power += power
                    frontier.append(net_of_output.get(inst))
                elif inst not in reached:
                    reached.add(inst)
                    sinks += 1
                    sink_power += power
        out.write(f"{root} {buffers} {buffer_power:.3f} {sinks} {sink_power:.3f}\n")
    out.close()
    print(open(args.out).read())


if __name__ == "__main__":
    main()
