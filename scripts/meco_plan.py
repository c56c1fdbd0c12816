#!/usr/bin/env python3
"""Plan a metal-only change on a routed netlist with spare cells.

The changed registers and their new next-state functions come from the new
RTL's synthesis, registers matched by name. The difference of each is
written as the old function OR an AND of existing nets, itself possibly
ANDed with an OR of existing nets; the nets are found by their function on
random and on solved vectors and proved by SAT. The new gates are mapped
onto free spare cells near their pins, and the edits are written as plain
commands that find objects by query. The patched netlist is proved equal to
the synthesis, register by register, before anything is written.
"""
import argparse
import math
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff  # noqa: E402
from eco_diff import Design, Netlist, TIE, cone_clauses, read_liberty, register_base, tcl_name  # noqa: E402

HALF = 4096
VECTORS = 2 * HALF
MASK = (1 << VECTORS) - 1
eco_diff.MASK = MASK


# SAT
class Solver:
    """CNF of cones of two designs over shared boundary variables."""

    def __init__(self, functions):
        self.functions = functions
        self.numbers = {}
        self.clauses = []
        self.seen = {}

    def variable(self, design, net):
        source = design.driver.get(net)
        master = design.netlist.cells[source[0]] if source else None
        if source is not None and master == TIE:
            name = ("tie", source[1])
        elif source is None or design.is_boundary(master):
            name = ("boundary", design.key(net))
        else:
            name = (id(design), net)
        if name not in self.numbers:
            self.numbers[name] = len(self.numbers) + 1
            if name[0] == "tie":
                self.clauses.append([self.numbers[name]] if name[1] == "HI" else [-self.numbers[name]])
        return self.numbers[name]

    def cone(self, design, net):
        seen = self.seen.setdefault(id(design), set())
        cone_clauses(design, self.functions, net, lambda d, n: self.variable(d, n), self.clauses, seen)
        return self.variable(design, net)

    def fresh(self):
        number = len(self.numbers) + 1
        self.numbers[("fresh", number)] = number
        return number

    def solve(self, units, assumptions=()):
        clauses = self.clauses + [[u] for u in units] + [[a] for a in assumptions]
        top = len(self.numbers)
        text = f"p cnf {top} {len(clauses)}\n" + "".join(" ".join(map(str, c)) + " 0\n" for c in clauses)
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(text)
            path = handle.name
        try:
            answer = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True, timeout=600).stdout
        finally:
            os.unlink(path)
        words = answer.split()
        if words[:2] == ["s", "UNSATISFIABLE"]:
            return None
        if words[:2] != ["s", "SATISFIABLE"]:
            raise SystemExit(f"meco_plan: the solver gave no answer: {answer[:200]}")
        values = {}
        for word in words[2:]:
            if word in ("v", "0"):
                continue
            number = int(word)
            values[abs(number)] = number > 0
        return values


def and_gate(solver, inputs):
    """A fresh variable equal to the AND of signed literals."""
    out = solver.fresh()
    for literal in inputs:
        solver.clauses.append([-out, literal])
    solver.clauses.append([out] + [-literal for literal in inputs])
    return out


def or_gate(solver, inputs):
    return -and_gate(solver, [-literal for literal in inputs])


# SIMULATION
def simulate(design, functions, nets, boundary_value):
    return eco_diff.simulate(design, functions, nets, boundary_value)


def popcount(value):
    return bin(value).count("1")


# PLACES
def read_places(path):
    places = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        elif stripped.startswith("COMPONENTS"):
            inside = True
        elif stripped.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(stripped)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise SystemExit(f"meco_plan: no placed component in {path}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the routed design with spares")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF, for places")
    parser.add_argument("--new", required=True, help="synthesis of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", required=True, help="prefix of the registers that the change may touch")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--long-wire", type=float, default=400.0,
                        help="um from a reused net's driver to its new load beyond which a strong buffer takes it")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    directions, functions, sequential = read_liberty(args.liberty)
    table = {}
    layout = Design(Netlist(args.layout), directions, sequential, table)
    new = Design(Netlist(args.new), directions, sequential, table)
    places = read_places(args.def_file)
    plan = []

    # CHANGED REGISTERS
    layout_registers = layout.registers(args.scope)
    new_registers = new.registers(args.scope)
    added = sorted(set(new_registers) - set(layout_registers))
    dropped = sorted(set(layout_registers) - set(new_registers))
    if added or dropped:
        raise SystemExit(f"meco_plan: registers added {added} or removed {dropped}: a metal-only change cannot")
    random_source = random.Random(1)
    drawn = {}
    ties = {table.get(("tie", "HI")): MASK, table.get(("tie", "LO")): 0}

    def random_value(key):
        if key in ties:
            return ties[key]
        if key not in drawn:
            drawn[key] = random_source.getrandbits(VECTORS)
        return drawn[key]

    pairs = []
    for name in sorted(new_registers):
        pins = new.data_pins(new_registers[name])
        if pins != layout.data_pins(layout_registers[name]):
            raise SystemExit(f"meco_plan: {name} has pins {pins} in the synthesis and "
                             f"{layout.data_pins(layout_registers[name])} in the layout")
        for pin in pins:
            pairs.append((name, pin, layout.netlist.pins[layout_registers[name]][pin],
                          new.netlist.pins[new_registers[name]][pin]))
    layout_values = simulate(layout, functions, [p[2] for p in pairs], random_value)
    new_values = simulate(new, functions, [p[3] for p in pairs], random_value)
    # A pin equal on random values is proved by SAT, since a new term can be
    # too rare for random values to reach.
    changed = []
    proved = 0
    for pair in pairs:
        name, pin, layout_net, new_net = pair
        if layout_values[layout_net] != new_values[new_net]:
            changed.append(pair)
            continue
        solver = Solver(functions)
        first = solver.cone(layout, layout_net)
        second = solver.cone(new, new_net)
        miter = solver.fresh()
        solver.clauses += [[-miter, first, second], [-miter, -first, -second]]
        if solver.solve([miter]) is None:
            proved += 1
        else:
            changed.append(pair)
    plan.append(f"registers in scope {len(new_registers)}, data pins compared {len(pairs)}, "
                f"proved equal {proved}, changed {len(changed)}: "
                + ", ".join(f"{name}/{pin}" for name, pin, _, _ in changed))
    if not changed:
        raise SystemExit("meco_plan: no register of the scope changes")

    # CANDIDATE NETS
    # Nets of the routed block in the combinational fan-in of the scope's
    # registers, either polarity.
    candidates = set()
    stack = [p[2] for p in pairs]
    while stack:
        net = stack.pop()
        if net in candidates:
            continue
        candidates.add(net)
        source = layout.driver.get(net)
        if source is None:
            continue
        master = layout.netlist.cells[source[0]]
        if master == TIE or layout.is_boundary(master) or source[0].startswith(args.spare_prefix):
            continue
        for pin, other in layout.netlist.pins[source[0]].items():
            if layout.direction(master, pin) == "input":
                stack.append(other)
    candidates = sorted(n for n in candidates if layout.driver.get(n) and
                        layout.netlist.cells[layout.driver[n][0]] != TIE)
    plan.append(f"candidate nets in the fan-in of the scope: {len(candidates)}")

    # PATCHES
    patches = []
    for name, pin, layout_net, new_net in changed:
        solver = Solver(functions)
        old_literal = solver.cone(layout, layout_net)
        new_literal = solver.cone(new, new_net)
        if solver.solve([old_literal, -new_literal]) is not None:
            raise SystemExit(f"meco_plan: {name}/{pin} loses ones that the old logic has; only added terms are handled")
        difference = and_gate(solver, [new_literal, -old_literal])

        # Vectors: half random, half solutions of the difference, each with a
        # random share of the boundary fixed first.
        boundary = [(key, number) for key, number in solver.numbers.items() if key[0] == "boundary"]
        samples = []
        sampler = random.Random(7)
        for attempt in range(400):
            if len(samples) >= 64:
                break
            share = sampler.choice((0.02, 0.05, 0.1, 0.2))
            fixed = [number if sampler.random() < 0.5 else -number
                     for key, number in boundary if sampler.random() < share]
            values = solver.solve([difference], fixed)
            if values is not None:
                samples.append({key[1]: values.get(number, False) for key, number in boundary})
        if len(samples) < 8:
            raise SystemExit(f"meco_plan: {name}/{pin}: the difference has too few solutions to sample")

        here = places.get(layout_registers[name])

        def distance(net):
            source = layout.driver.get(net)
            where = places.get(source[0]) if source else None
            return math.hypot(where[0] - here[0], where[1] - here[1]) if where and here else 1e6

        def search(vectors):
            """Greedy AND and OR parts on the vectors, each literal and the
            result proved; a failed result gives a counterexample."""
            def value(key):
                base = random_value(key)
                if key in ties:
                    return base
                bits = base & ((1 << HALF) - 1)
                for index in range(HALF):
                    if vectors[index % len(vectors)].get(key, (base >> (HALF + index)) & 1):
                        bits |= 1 << (HALF + index)
                return bits

            values = simulate(layout, functions, candidates + [layout_net], value)
            target_values = simulate(new, functions, [new_net], value)
            want = target_values[new_net] & ~values[layout_net] & MASK
            literals = []
            for net in candidates:
                literals.append((net, True, values[net]))
                literals.append((net, False, ~values[net] & MASK))

            def proved_implied(net, positive, of):
                literal = solver.cone(layout, net)
                return solver.solve([of, -literal if positive else literal]) is None

            # AND part: literals that the difference implies, the one leaving
            # the fewest ones first.
            chosen = []
            current = MASK
            rejected = set()
            while current != want and len(chosen) < 4:
                best = None
                for net, positive, bits in literals:
                    if (net, positive) in rejected or bits & want != want:
                        continue
                    after = popcount(current & bits)
                    score = (after, distance(net))
                    if after < popcount(current) and (best is None or score < best[0]):
                        best = (score, net, positive, bits)
                if best is None:
                    break
                _, net, positive, bits = best
                if proved_implied(net, positive, difference):
                    chosen.append((net, positive))
                    current &= bits
                rejected.add((net, positive))

            # OR part: literals that never add a one outside the difference
            # once ANDed with the AND part, covering its ones.
            alternatives = []
            if current != want:
                cover = 0
                rejected = set()
                while cover != want and len(alternatives) < 4:
                    best = None
                    for net, positive, bits in literals:
                        if (net, positive) in rejected or (current & bits) & ~want & MASK:
                            continue
                        gain = popcount(bits & want & ~cover)
                        if gain and (best is None or (-gain, distance(net)) < best[0]):
                            best = ((-gain, distance(net)), net, positive, bits)
                    if best is None:
                        break
                    _, net, positive, bits = best
                    literal = solver.cone(layout, net)
                    conjunction = and_gate(solver, [solver.cone(layout, n) if p else -solver.cone(layout, n)
                                                    for n, p in chosen] + [literal if positive else -literal])
                    if solver.solve([conjunction, -difference]) is None:
                        alternatives.append((net, positive))
                        cover |= bits & want
                    rejected.add((net, positive))
            and_literals = [solver.cone(layout, n) if p else -solver.cone(layout, n) for n, p in chosen]
            or_literals = [solver.cone(layout, n) if p else -solver.cone(layout, n) for n, p in alternatives]
            product = and_gate(solver, and_literals + ([or_gate(solver, or_literals)] if or_literals else []))
            miter = solver.fresh()
            solver.clauses += [[-miter, product, difference], [-miter, -product, -difference]]
            model = solver.solve([miter])
            if chosen and model is None:
                return ("equal", chosen, alternatives)
            if model is None:
                raise SystemExit(f"meco_plan: {name}/{pin}: the difference implies no net of the fan-in")
            return ("differs", {key[1]: model.get(number, False) for key, number in solver.numbers.items()
                                if key[0] == "boundary"})

        vectors = list(samples)
        for round_number in range(1, 41):
            found = search(vectors)
            if found[0] == "equal":
                break
            vectors.append(found[1])
        else:
            raise SystemExit(f"meco_plan: {name}/{pin}: no AND of at most four nets, with an OR of at most four, "
                             f"equals the difference after 40 rounds of counterexamples")
        chosen, alternatives = found[1], found[2]
        plan.append(f"{name}/{pin}: {len(vectors) - len(samples)} counterexamples added to "
                    f"{len(samples)} solved vectors")
        patches.append({"register": name, "instance": layout_registers[name], "pin": pin, "old": layout_net,
                        "and": chosen, "or": alternatives, "samples": len(samples)})
        plan.append(f"{name}/{pin}: new = old | AND({', '.join(('' if p else '!') + n for n, p in chosen)})"
                    + (f" & OR({', '.join(('' if p else '!') + n for n, p in alternatives)})" if alternatives else "")
                    + f", proved on the difference ({len(samples)} solved vectors)")

    # GATES
    # Each patch becomes a few gates: the AND part as one NOR or NAND, the OR
    # part as one NAND or NOR, and the join with the old function as an
    # and-or-invert or a NAND, with inverters where a polarity is missing.
    # A gate is (kind, {pin: signal}, output); a signal is ("net", name) or
    # ("gate", index).
    gates = []

    def gate(kind, inputs):
        gates.append({"kind": kind, "inputs": inputs, "patch": len(patches_done)})
        return ("gate", len(gates) - 1)

    def invert(signal):
        return gate("inv", [signal])

    def combine(literals, want_and):
        """A signal and its polarity for the AND (or OR) of signed nets."""
        if len(literals) == 1:
            net, positive = literals[0]
            return ("net", net), positive
        negatives = [n for n, p in literals if not p]
        positives = [n for n, p in literals if p]
        if want_and:
            # AND of complements is a NOR of the nets; AND of nets is the
            # complement of their NAND.
            if len(negatives) >= len(positives):
                nets = [("net", n) for n in negatives] + [invert(("net", n)) for n in positives]
                return gate("nor", nets), True
            nets = [("net", n) for n in positives] + [invert(("net", n)) for n in negatives]
            return gate("nand", nets), False
        if len(negatives) >= len(positives):
            nets = [("net", n) for n in negatives] + [invert(("net", n)) for n in positives]
            return gate("nand", nets), True
        nets = [("net", n) for n in positives] + [invert(("net", n)) for n in negatives]
        return gate("nor", nets), False

    outputs = []
    patches_done = []
    for patch in patches:
        old = ("net", patch["old"])
        conjunction, conjunction_positive = combine(patch["and"], True)
        if patch["or"]:
            alternative, alternative_positive = combine(patch["or"], False)
            if not conjunction_positive:
                conjunction = invert(conjunction)
            if not alternative_positive:
                alternative = invert(alternative)
            # new = old | (a & o) = !a21oi(a, o, old)
            result = invert(gate("a21oi", [conjunction, alternative, old]))
        elif conjunction_positive:
            # new = old | a = !nor2(old, a)
            result = invert(gate("nor", [old, conjunction]))
        else:
            # new = old | !n = nand2(!old, n)
            result = gate("nand", [invert(old), conjunction])
        outputs.append((patch, result))
        patches_done.append(patch)

    # SPARES
    # Free spares by kind: every input on its cluster's tie and the output
    # open. Wide gates take the kind with the most inputs, whose spare inputs
    # stay on a tie that does not change the function.
    kinds = {"inv": ["sky130_fd_sc_hd__inv_2"],
             "nand": ["sky130_fd_sc_hd__nand2_1", "sky130_fd_sc_hd__nand2_4", "sky130_fd_sc_hd__nand4_1"],
             "nor": ["sky130_fd_sc_hd__nor2_1", "sky130_fd_sc_hd__nor2_4", "sky130_fd_sc_hd__nor4_1"],
             "a21oi": ["sky130_fd_sc_hd__a21oi_1"],
             "buf": ["sky130_fd_sc_hd__buf_8"]}
    pin_names = {"sky130_fd_sc_hd__inv_2": ["A"], "sky130_fd_sc_hd__nand2_1": ["A", "B"],
                 "sky130_fd_sc_hd__nand2_4": ["A", "B"], "sky130_fd_sc_hd__nor2_4": ["A", "B"],
                 "sky130_fd_sc_hd__nand4_1": ["A", "B", "C", "D"], "sky130_fd_sc_hd__nor2_1": ["A", "B"],
                 "sky130_fd_sc_hd__nor4_1": ["A", "B", "C", "D"], "sky130_fd_sc_hd__a21oi_1": ["A1", "A2", "B1"],
                 "sky130_fd_sc_hd__buf_8": ["A"]}
    output_pin = {"sky130_fd_sc_hd__buf_8": "X"}
    free = defaultdict(list)
    for instance, master in layout.netlist.cells.items():
        if not instance.startswith(args.spare_prefix) or instance.endswith("_tie"):
            continue
        connections = layout.netlist.pins[instance]
        outputs_used = [p for p, n in connections.items() if layout.direction(master, p) == "output"]
        inputs_tied = all(layout.driver.get(n) and layout.netlist.cells[layout.driver[n][0]] == TIE
                          for p, n in connections.items() if layout.direction(master, p) == "input")
        if not outputs_used and inputs_tied and instance in places:
            free[master].append(instance)
    for master in free:
        free[master].sort()

    # Long wires: a reused net none of whose pins lies within the long-wire
    # distance of the register is taken by a strong buffer beside its
    # nearest pin.
    def pins_of_net(net):
        ends = []
        if net in layout.driver:
            ends.append(layout.driver[net][0])
        ends += [instance for instance, _ in layout.loads.get(net, [])]
        return [places[e] for e in ends if e in places]

    def nearest(points, x, y):
        return min((abs(px - x) + abs(py - y) for px, py in points), default=0.0)

    long_wires = {}
    for item in list(gates):
        here = places[patches_done[item["patch"]]["instance"]]
        for position, signal in enumerate(item["inputs"]):
            if signal[0] != "net":
                continue
            points = pins_of_net(signal[1])
            if points and nearest(points, *here) > args.long_wire:
                if signal[1] not in long_wires:
                    where = min(points, key=lambda p: abs(p[0] - here[0]) + abs(p[1] - here[1]))
                    gates.append({"kind": "buf", "inputs": [signal], "patch": item["patch"], "start": where})
                    long_wires[signal[1]] = ("gate", len(gates) - 1)
                item["inputs"][position] = long_wires[signal[1]]

    # ASSIGNMENT
    # A gate takes the kind with the fewest inputs that serves, since the
    # series stack of a wide gate with inputs left on its tie is slow. Among
    # those it takes the free spare with the least wire to its neighbours:
    # the nearest pin of each reused input net, the spares of its input and
    # output gates, and the register that the last gate drives. Every gate
    # starts at its register, and the choice is repeated until it settles.
    loads_of = defaultdict(list)
    for index, item in enumerate(gates):
        for signal in item["inputs"]:
            if signal[0] == "gate":
                loads_of[signal[1]].append(("gate", index))
    for patch, result in outputs:
        if result[0] == "gate":
            loads_of[result[1]].append(("register", patch["instance"]))
    for index, item in enumerate(gates):
        item["place"] = item.get("start") or places[patches_done[item["patch"]]["instance"]]

    def wire(index, x, y):
        total = 0.0
        for signal in gates[index]["inputs"]:
            if signal[0] == "net":
                total += nearest(pins_of_net(signal[1]), x, y)
            else:
                px, py = gates[signal[1]]["place"]
                total += abs(px - x) + abs(py - y)
        for kind, target in loads_of[index]:
            px, py = places[target] if kind == "register" else gates[target]["place"]
            total += abs(px - x) + abs(py - y)
        return total

    for sweep in range(6):
        used = {}
        moved = False
        for index, item in enumerate(gates):
            options = [m for m in kinds[item["kind"]] if len(pin_names[m]) >= len(item["inputs"])]
            if not options:
                raise SystemExit(f"meco_plan: no spare kind for a {len(item['inputs'])}-input {item['kind']}")
            best = None
            for master in options:
                for instance in free[master]:
                    if instance in used:
                        continue
                    x, y = places[instance]
                    score = (len(pin_names[master]), wire(index, x, y), instance)
                    if best is None or score < best[0]:
                        best = (score, instance, master)
            if best is None:
                raise SystemExit(f"meco_plan: no free spare for a {item['kind']}")
            if item.get("instance") != best[1]:
                moved = True
            item["instance"], item["master"] = best[1], best[2]
            item["place"] = places[best[1]]
            used[best[1]] = index
        if not moved:
            break
    plan.append(f"spares assigned in {sweep + 1} sweeps, estimated wire "
                f"{sum(wire(i, *g['place']) for i, g in enumerate(gates)):.0f} um")

    # NETLIST EDITS
    def net_name(signal):
        return signal[1] if signal[0] == "net" else f"meco1_{gates[signal[1]]['instance']}"

    lines = []
    touched = set()
    spares_text = []
    for index, item in enumerate(gates):
        instance, master = item["instance"], item["master"]
        out_pin = output_pin.get(master, "Y")
        lines.append(f"meco_use {tcl_name(instance)}")
        lines.append(f"meco_new_net {tcl_name(net_name(('gate', index)))} {tcl_name(instance)} {out_pin}")
        touched.add(net_name(("gate", index)))
        for pin, signal in zip(pin_names[master], item["inputs"]):
            lines.append(f"meco_rewire {tcl_name(instance)} {pin} {tcl_name(net_name(signal))}")
            touched.add(net_name(signal))
            touched.add(layout.netlist.pins[instance][pin])
        x, y = places[instance]
        spares_text.append(f"{instance} {master.split('__')[-1]} at {x:.1f} {y:.1f} um, "
                           f"inputs {', '.join(net_name(s) for s in item['inputs'])}, "
                           f"output {net_name(('gate', index))}")
    for patch, result in outputs:
        lines.append(f"meco_rewire {tcl_name(patch['instance'])} {patch['pin']} {tcl_name(net_name(result))}")
        touched.add(patch["old"])

    # PROOF
    # The edited netlist is built in memory and every changed pin proved
    # equal to the synthesis.
    edited = Netlist.__new__(Netlist)
    edited.cells = dict(layout.netlist.cells)
    edited.pins = {k: dict(v) for k, v in layout.netlist.pins.items()}
    edited.inputs, edited.outputs = layout.netlist.inputs, layout.netlist.outputs
    for index, item in enumerate(gates):
        connections = edited.pins[item["instance"]]
        connections[output_pin.get(item["master"], "Y")] = net_name(("gate", index))
        for pin, signal in zip(pin_names[item["master"]], item["inputs"]):
            connections[pin] = net_name(signal)
    for patch, result in outputs:
        edited.pins[patch["instance"]][patch["pin"]] = net_name(result)
    patched = Design(edited, directions, sequential, table)
    for patch, result in outputs:
        solver = Solver(functions)
        first = solver.cone(patched, net_name(result))
        second = solver.cone(new, new.netlist.pins[new_registers[patch["register"]]][patch["pin"]])
        miter = solver.fresh()
        solver.clauses += [[-miter, first, second], [-miter, -first, -second]]
        if solver.solve([miter]) is not None:
            raise SystemExit(f"meco_plan: the edited {patch['register']}/{patch['pin']} differs from the synthesis")
        plan.append(f"{patch['register']}/{patch['pin']}: edited netlist proved equal to the synthesis")

    # WRITE
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/meco_plan.py from the routed netlist with spares and the\n"
                     "# synthesis of the new RTL.\n")
        handle.write("\n".join(lines) + "\n")
    spare_nets = {n for n in touched if n.startswith(args.spare_prefix)}
    with open(args.plan, "w") as handle:
        handle.write("# Generated by scripts/meco_plan.py\n")
        handle.write("\n".join(plan) + "\n")
        handle.write(f"spares used {len(gates)}\n")
        handle.write(f"nets touched {len(touched)} ({len(touched) - len(spare_nets)} signal nets, "
                     f"{len(spare_nets)} tie nets)\n")
        handle.write("\n## spares\n" + "\n".join(spares_text) + "\n")
        handle.write("\n## touched nets\n" + "\n".join(sorted(touched)) + "\n")
    print("\n".join(plan))
    print(f"spares used {len(gates)}, nets touched {len(touched)}")
    print("\n".join(spares_text))


if __name__ == "__main__":
    main()
