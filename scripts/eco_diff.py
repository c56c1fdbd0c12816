#!/usr/bin/env python3
"""Functional ECO commands from two synthesized netlists and a routed one.

Registers of the scope whose next-state logic differs between the base and
the patched synthesis get the patched cone, built from new cells that the
script names eco1_*. A net of the patched cone that has a structural twin in
the base netlist is taken from the routed design, found by its driver, and
everything between is new. The old cone cells that then drive nothing are
removed. The result is a Tcl file of plain netlist edits and a plan.
"""

import argparse
import itertools
import os
import random
import subprocess
import tempfile
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\ds)_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tap|decap|diode)")


# LIBERTY
def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state."""
    cells = {}
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    cells[cell] = {}
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(2)
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and cell and pin:
                    cells[cell][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
                if cell and re.match(r"(ff|latch|clock_gating_integrated_cell)\b", text):
                    sequential.add(cell)
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return cells, functions, sequential


# NETLIST
class Netlist:
    def __init__(self, path):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [self.name(part) for part in expression[1:-1].split(",")]
        return [self.name(expression)]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statement_pattern = re.compile(r"\s*([\s\S]*?);")
        for statement in statement_pattern.findall(text):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("module", "endmodule", "wire", "assign"):
                if head == "assign":
                    raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            if head in ("input", "output"):
                match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)", statement)
                names = [match.group(5)]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    names = [f"{match.group(5)}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if head == "input" else self.outputs).update(names)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(([\s\S]*)\)\s*$", statement)
            if not match:
                raise SystemExit(f"{path}: statement not understood: {statement[:80]}")
            master, instance, body = match.group(1), self.name(match.group(2)), match.group(3)
            self.cells[instance] = master
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
                bits = self.bits(expression)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    width = len(bits)
                    for position, net in enumerate(bits):
                        connections[f"{pin}[{width - 1 - position}]"] = net
            self.pins[instance] = connections


def base_pin(pin):
    return pin.split("[", 1)[0]


def register_base(instance):
    return instance.split("$", 1)[0]


class Design:
    """A netlist with drivers, loads and structural keys of its nets."""

    def __init__(self, netlist, directions, sequential, table):
        self.netlist = netlist
        self.directions = directions
        self.sequential = sequential
        self.table = table
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, connections in netlist.pins.items():
            master = netlist.cells[instance]
            for pin, net in connections.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        self.keys = {}

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise SystemExit(f"no Liberty view of {master}")
        return pins.get(base_pin(pin), pins.get(pin))

    def is_boundary(self, master):
        return master in self.sequential or master not in self.directions or \
            not master.startswith("sky130_fd_sc_hd__")

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def key(self, net):
        """Structural key of a net: equal keys mean equal logic from the same
        registers, ports and macros, buffers and sizes aside."""
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current in self.netlist.inputs:
                self.keys[current] = self.intern(("port", current))
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.keys[current] = self.intern(("undriven", current))
                stack.pop()
                continue
            instance, pin = source
            master = self.netlist.cells[instance]
            if master == TIE:
                self.keys[current] = self.intern(("tie", pin))
                stack.pop()
                continue
            if self.is_boundary(master):
                self.keys[current] = self.intern(("register", register_base(instance), pin))
                stack.pop()
                continue
            inputs = sorted(p for p in self.netlist.pins[instance] if self.direction(master, p) == "input")
            missing = [self.netlist.pins[instance][p] for p in inputs if self.netlist.pins[instance][p] not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                self.keys[current] = self.keys[self.netlist.pins[instance][inputs[0]]]
            else:
                function = re.sub(r"_\d+$", "", master)
                self.keys[current] = self.intern(
                    ("gate", function, pin, tuple((p, self.keys[self.netlist.pins[instance][p]]) for p in inputs)))
            stack.pop()
        return self.keys[net]

    def registers(self, scope):
        found = {}
        for instance, master in self.netlist.cells.items():
            if master in self.sequential and instance.startswith(scope):
                found[register_base(instance)] = instance
        return found

    def data_pins(self, instance):
        master = self.netlist.cells[instance]
        return sorted(p for p in self.netlist.pins[instance]
                      if self.direction(master, p) == "input" and p not in ("CLK", "GATE", "SCD", "SCE"))


def simulate(design, functions, nets, boundary_value):
    """Values of nets under random boundary values, as bit-parallel integers."""
    values = {}
    compiled = {}
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = design.driver.get(current)
            master = design.netlist.cells[source[0]] if source else None
            if source is None or master == TIE or design.is_boundary(master):
                values[current] = boundary_value(design.key(current))
                stack.pop()
                continue
            instance, pin = source
            inputs = [p for p in design.netlist.pins[instance] if design.direction(master, p) == "input"]
            missing = [design.netlist.pins[instance][p] for p in inputs if design.netlist.pins[instance][p] not in values]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in compiled:
                text = functions[(master, pin)]
                text = re.sub(r"\s*!\s*", " ~", text).replace("+", "|").replace("*", "&")
                compiled[(master, pin)] = compile(text, master, "eval")
            scope = {p: values[design.netlist.pins[instance][p]] for p in inputs}
            values[current] = eval(compiled[(master, pin)], {}, scope) & MASK
            stack.pop()
    return values


def cone_clauses(design, functions, net, variable, clauses, seen):
    """Clauses that tie each net of the cone to its gate's function."""
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        out = variable(design, current)
        source = design.driver.get(current)
        master = design.netlist.cells[source[0]] if source else None
        if source is None or master == TIE or design.is_boundary(master):
            continue
        instance, pin = source
        inputs = sorted(p for p in design.netlist.pins[instance] if design.direction(master, p) == "input")
        nets = [design.netlist.pins[instance][p] for p in inputs]
        stack.extend(nets)
        code = compile(re.sub(r"\s*!\s*", " not ", functions[(master, pin)]).replace("&", " and ")
                       .replace("|", " or ").replace("^", " != ").replace("+", " or ").replace("*", " and "),
                       master, "eval")
        for row in itertools.product((0, 1), repeat=len(inputs)):
            result = bool(eval(code, {}, {p: bool(v) for p, v in zip(inputs, row)}))
            clause = [(-variable(design, n) if v else variable(design, n)) for n, v in zip(nets, row)]
            clause.append(out if result else -out)
            clauses.append(clause)


def prove_equal(old, new, functions, old_net, new_net):
    """True if the two nets carry the same function of the shared registers,
    ports and macro outputs; a solver answer other than unsat is False."""
    numbers = {}

    def variable(design, net):
        source = design.driver.get(net)
        master = design.netlist.cells[source[0]] if source else None
        if source is not None and master == TIE:
            name = ("tie", source[1])
        elif source is None or design.is_boundary(master):
            name = ("boundary", design.key(net))
        else:
            name = (id(design), net)
        if name not in numbers:
            numbers[name] = len(numbers) + 1
        return numbers[name]

    clauses = []
    cone_clauses(old, functions, old_net, variable, clauses, set())
    cone_clauses(new, functions, new_net, variable, clauses, set())
    for (kind, value), number in list(numbers.items()):
        if kind == "tie":
            clauses.append([number] if value == "HI" else [-number])
    first = variable(old, old_net)
    second = variable(new, new_net)
    miter = len(numbers) + 1
    clauses += [[-miter, first, second], [-miter, -first, -second], [miter]]
    text = f"p cnf {miter} {len(clauses)}\n" + "".join(" ".join(map(str, c)) + " 0\n" for c in clauses)
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
        handle.write(text)
        path = handle.name
    try:
        answer = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True, timeout=600).stdout
    finally:
        os.unlink(path)
    return answer.split()[:2] == ["s", "UNSATISFIABLE"]


VECTORS = 8192
MASK = (1 << VECTORS) - 1


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="base synthesis netlist")
    parser.add_argument("--new", required=True, help="patched synthesis netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed base design")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", required=True, help="prefix of the registers that the change may touch")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    directions, functions, sequential = read_liberty(args.liberty)
    table = {}
    old = Design(Netlist(args.old), directions, sequential, table)
    new = Design(Netlist(args.new), directions, sequential, table)
    layout = Design(Netlist(args.layout), directions, sequential, {})

    # CHANGED REGISTERS
    old_registers = old.registers(args.scope)
    new_registers = new.registers(args.scope)
    added = sorted(set(new_registers) - set(old_registers))
    dropped = sorted(set(old_registers) - set(new_registers))
    if added or dropped:
        raise SystemExit(f"registers added {added} or removed {dropped}: the change needs a layout with new flops")
    layout_registers = layout.registers(args.scope)
    every_layout_register = layout.registers("")
    changed = []
    for name in sorted(new_registers):
        new_instance = new_registers[name]
        old_instance = old_registers[name]
        pins = new.data_pins(new_instance)
        if pins != old.data_pins(old_instance):
            raise SystemExit(f"{name}: flop kind changed from {old.netlist.cells[old_instance]} "
                             f"to {new.netlist.cells[new_instance]}")
        differing = [p for p in pins
                     if new.key(new.netlist.pins[new_instance][p]) != old.key(old.netlist.pins[old_instance][p])]
        if differing:
            if name not in layout_registers:
                raise SystemExit(f"{name}: not in the routed design")
            changed.append((name, differing))

    # Registers whose logic differs in structure alone keep their cones: each
    # pin is compared on random values of the registers, ports and macro
    # outputs that feed it, and the result is proved by the equivalence check.
    random_source = random.Random(1)
    drawn = {}

    def boundary_value(key):
        if key not in drawn:
            drawn[key] = random_source.getrandbits(VECTORS)
        return drawn[key]

    ties = {table.get(("tie", "HI")): MASK, table.get(("tie", "LO")): 0}
    for key, value in ties.items():
        if key is not None:
            drawn[key] = value
    old_values = simulate(old, functions, [old.netlist.pins[old_registers[n]][p] for n, pins in changed for p in pins],
                          boundary_value)
    new_values = simulate(new, functions, [new.netlist.pins[new_registers[n]][p] for n, pins in changed for p in pins],
                          boundary_value)
    structural = changed
    changed = []
    proved = 0
    for name, pins in structural:
        differing = []
        for p in pins:
            old_net = old.netlist.pins[old_registers[name]][p]
            new_net = new.netlist.pins[new_registers[name]][p]
            if old_values[old_net] != new_values[new_net]:
                differing.append(p)
            elif prove_equal(old, new, functions, old_net, new_net):
                proved += 1
            else:
                differing.append(p)
        if differing:
            changed.append((name, differing))

    # TWINS IN THE BASE
    # Each structural key of the base netlist, with the nets that carry it;
    # a net whose driver is still in the routed design can serve.
    old_nets = defaultdict(list)
    for net in list(old.driver) + sorted(old.netlist.inputs):
        old_nets[old.key(net)].append(net)

    def layout_source(key):
        candidates = []
        for net in old_nets.get(key, []):
            if net in old.netlist.inputs:
                return ("port", net)
            instance, pin = old.driver[net]
            master = old.netlist.cells[instance]
            if master == TIE:
                continue
            if old.is_boundary(master):
                base = register_base(instance)
                if master in sequential and base in every_layout_register:
                    return ("pin", every_layout_register[base], pin)
                if instance in layout.netlist.cells:
                    return ("pin", instance, pin)
                continue
            if instance in layout.netlist.cells and layout.netlist.pins[instance].get(pin) is not None:
                candidates.append((BUFFER.match(master) is not None, instance, pin))
        if candidates:
            candidates.sort()
            return ("pin", candidates[0][1], candidates[0][2])
        return None

    # NEW CONES
    created = []           # (name, master, {pin: source})
    made = {}              # new netlist net -> source
    tie_needed = set()

    def source_of(net):
        if net in made:
            return made[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in made:
                stack.pop()
                continue
            key = new.key(current)
            found = layout_source(key)
            if found is None and current in new.netlist.inputs:
                found = ("port", current)
            if found is None:
                instance, pin = new.driver[current]
                master = new.netlist.cells[instance]
                if master == TIE:
                    tie_needed.add(pin)
                    found = ("tie", pin)
                elif new.is_boundary(master):
                    raise SystemExit(f"{current}: driven by {instance}, which the routed design lacks")
                elif BUFFER.match(master):
                    inner = new.netlist.pins[instance][new.data_pins(instance)[0]]
                    if inner not in made:
                        stack.append(inner)
                        continue
                    found = made[inner]
                else:
                    inputs = new.data_pins(instance)
                    missing = [new.netlist.pins[instance][p] for p in inputs if new.netlist.pins[instance][p] not in made]
                    if missing:
                        stack.extend(missing)
                        continue
                    name = f"eco1_{len(created)}"
                    created.append((name, master, {p: made[new.netlist.pins[instance][p]] for p in inputs}, pin, instance))
                    found = ("new", name, pin)
            made[current] = found
            stack.pop()
        return made[net]

    rewired = []
    for name, pins in changed:
        new_instance = new_registers[name]
        for pin in pins:
            rewired.append((layout_registers[name], pin, source_of(new.netlist.pins[new_instance][pin])))

    # DEAD CELLS
    # The old nets that the rewired pins leave, and every cell that then
    # drives nothing, back through the cone.
    loads = {net: list(entries) for net, entries in layout.loads.items()}
    left = []
    for instance, pin, source in rewired:
        net = layout.netlist.pins[instance][pin]
        loads[net] = [entry for entry in loads[net] if entry != (instance, pin)]
        left.append(net)
    removed = []
    removed_set = set()
    while left:
        net = left.pop()
        if net in layout.netlist.outputs or loads.get(net):
            continue
        source = layout.driver.get(net)
        if source is None:
            continue
        instance, _ = source
        master = layout.netlist.cells[instance]
        if instance in removed_set or layout.is_boundary(master) or master == TIE or PHYSICAL.match(master):
            continue
        outputs = [n for p, n in layout.netlist.pins[instance].items() if layout.direction(master, p) == "output"]
        if any(loads.get(n) or n in layout.netlist.outputs for n in outputs):
            continue
        removed.append(instance)
        removed_set.add(instance)
        for p, n in layout.netlist.pins[instance].items():
            if layout.direction(master, p) == "input":
                loads[n] = [entry for entry in loads[n] if entry != (instance, p)]
                left.append(n)
    diodes = []
    for net in set(n for instance in removed for n in layout.netlist.pins[instance].values()):
        rest = loads.get(net, [])
        if rest and all(PHYSICAL.match(layout.netlist.cells[i]) for i, _ in rest) and net not in layout.driver:
            diodes.extend(i for i, _ in rest)
        elif rest and all(PHYSICAL.match(layout.netlist.cells[i]) for i, _ in rest) and \
                layout.driver.get(net, (None,))[0] in removed_set:
            diodes.extend(i for i, _ in rest)
    diodes = sorted(set(diodes))

    # TCL
    def reference(source):
        kind = source[0]
        if kind == "port":
            return f"[get_nets -of_objects [get_ports {tcl_name(source[1])}]]"
        if kind == "tie":
            return "$eco_tie_" + ("high" if source[1] == "HI" else "low")
        if kind == "new":
            return f"[get_nets {tcl_name(source[1] + '_' + source[2])}]"
        return f"[eco_net {tcl_name(source[1])} {source[2]}]"

    lines = ["# Generated by scripts/eco_diff.py from the base and patched synthesis and the",
             "# routed base netlist; sourced by the ECO stage. Edits are netlist only.",
             ""]
    if tie_needed:
        lines.append("# TIES")
        lines.append("make_instance eco1_tie sky130_fd_sc_hd__conb_1")
        lines.append("make_net eco1_tie_HI")
        lines.append("make_net eco1_tie_LO")
        lines.append("connect_pin eco1_tie_HI eco1_tie/HI")
        lines.append("connect_pin eco1_tie_LO eco1_tie/LO")
        lines.append("set eco_tie_high [get_nets eco1_tie_HI]")
        lines.append("set eco_tie_low [get_nets eco1_tie_LO]")
        lines.append("")
    lines.append("# NEW CELLS")
    for name, master, inputs, pin, _ in created:
        lines.append(f"make_instance {name} {master}")
        for output in sorted(p for p in directions[master] if directions[master][p] == "output"):
            lines.append(f"make_net {name}_{output}")
            lines.append(f"connect_pin {name}_{output} {name}/{output}")
    lines.append("")
    lines.append("# NEW CELL INPUTS")
    for name, master, inputs, pin, _ in created:
        for input_pin, source in sorted(inputs.items()):
            lines.append(f"eco_connect {reference(source)} {name} {input_pin}")
    lines.append("")
    lines.append("# REGISTERS")
    for instance, pin, source in rewired:
        lines.append(f"eco_rewire {tcl_name(instance)} {pin} {reference(source)}")
    lines.append("")
    lines.append("# OLD CONES")
    for instance in removed + diodes:
        lines.append(f"eco_remove {tcl_name(instance)}")
    lines.append("")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines))

    # PLAN
    masters = defaultdict(int)
    for _, master, _, _, _ in created:
        masters[master] += 1
    touched = set()
    for instance, pin, source in rewired:
        touched.add(layout.netlist.pins[instance][pin])
    for instance in removed + diodes:
        touched.update(layout.netlist.pins[instance].values())
    with open(args.plan, "w") as handle:
        handle.write("# Generated by scripts/eco_diff.py\n")
        handle.write(f"registers_restructured {len(structural)}\n")
        handle.write(f"pins_proved_equal {proved}\n")
        handle.write(f"registers_changed {len(changed)}\n")
        handle.write(f"pins_rewired {len(rewired)}\n")
        handle.write(f"cells_added {len(created) + (1 if tie_needed else 0)}\n")
        handle.write(f"cells_removed {len(removed) + len(diodes)}\n")
        handle.write(f"diodes_removed {len(diodes)}\n")
        handle.write(f"nets_touched {len(touched)}\n")
        handle.write("\n## registers\n")
        for name, pins in changed:
            handle.write(f"{name} {' '.join(pins)}\n")
        handle.write("\n## added by master\n")
        for master in sorted(masters):
            handle.write(f"{master} {masters[master]}\n")
        handle.write("\n## added, with the patched synthesis cell each copies\n")
        for name, master, _, _, origin in created:
            handle.write(f"{name} {master} {origin}\n")
        handle.write("\n## removed\n")
        for instance in removed + diodes:
            handle.write(f"{instance} {layout.netlist.cells[instance]}\n")
    print(f"registers changed {len(changed)}, cells added {len(created)}, removed {len(removed) + len(diodes)}")


if __name__ == "__main__":
    sys.exit(main())
