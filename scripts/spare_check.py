#!/usr/bin/env python3
"""Check the spare cells of a routed block against the spare plan.

Reads the plan from the stage settings, the cell sizes and pin directions
from the cell LEF, and the cells and nets from the DEF. Every item that
cannot be read fails.
"""
import argparse
import math
import re
import sys


def read_settings(path):
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)", text, re.M | re.S):
        values[match.group(1)] = match.group(2).strip("{}").strip()
    needed = ["spare_mix", "spare_tie", "spare_prefix", "spare_tie_high_patterns", "spare_max_distance",
              "spare_area_min_pct", "spare_area_max_pct"]
    missing = [name for name in needed if name not in values]
    if missing:
        sys.exit(f"spare_check: {path} does not set {', '.join(missing)}")
    words = values["spare_mix"].split()
    if len(words) % 2:
        sys.exit("spare_check: spare_mix is not a list of cells and counts")
    values["spare_mix"] = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    values["spare_tie_high_patterns"] = values["spare_tie_high_patterns"].split()
    return values


def read_lef(path):
    cells = {}
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": None, "pins": {}}
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            cells[name]["pins"][pin] = words[1]
        elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            cells[name]["pins"].pop(pin, None)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return cells


def read_def(path):
    components = {}
    nets = {}
    section = None
    units = None
    site_width = None
    statement = ""
    placed = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("ROW ") and site_width is None:
                words = stripped.split()
                site_width = int(words[words.index("STEP") + 1]) if "STEP" in words else None
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("NETS"):
                section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "components":
            match = placed.match(text)
            if not match:
                sys.exit(f"spare_check: unplaced or unread component: {text[:120]}")
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
        else:
            match = re.match(r"^- (\S+)", text)
            if not match:
                sys.exit(f"spare_check: unread net: {text[:120]}")
            head = text.split("+")[0]
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    if units is None or site_width is None or not components or not nets:
        sys.exit(f"spare_check: {path} lacks units, rows, components or nets")
    return units, site_width, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    plan = read_settings(args.settings)
    cells = read_lef(args.lef)
    units, site_width, components, nets = read_def(args.def_file)
    prefix = plan["spare_prefix"]
    tie = plan["spare_tie"]
    mix = plan["spare_mix"]
    lines = []
    failed = 0

    def verdict(ok, text):
        nonlocal failed
        lines.append(("PASS " if ok else "FAIL ") + text)
        if not ok:
            failed += 1

    def size(master):
        if master not in cells or not cells[master]["size"]:
            sys.exit(f"spare_check: {master} is not in the cell LEF")
        return cells[master]["size"]

    # CLUSTERS
    name_form = re.compile(re.escape(prefix) + r"(\w+?)_(tie|(\w+)_(\d+))$")
    clusters = {}
    unnamed = []
    for name, (master, x, y, orient) in components.items():
        if not name.startswith(prefix):
            continue
        match = name_form.match(name)
        if not match:
            unnamed.append(name)
            continue
        clusters.setdefault(match.group(1), []).append(name)
    verdict(not unnamed, f"spare names: {len(unnamed)} spare cells outside the naming of a cluster"
            + (f" ({', '.join(sorted(unnamed)[:5])})" if unnamed else ""))
    verdict(bool(clusters), f"clusters: {len(clusters)} found")

    flops = re.compile(r"__(s?dfx|s?dfr|s?dfs|s?dfb|s?edf|dl[xr]|dfxbp|dfrbp|dfbbp|sdlclkp|dlclkp)")
    wrong_mix = []
    flop_cells = []
    for cluster, names in sorted(clusters.items()):
        count = {}
        for name in names:
            master = components[name][0]
            count[master] = count.get(master, 0) + 1
            if flops.search(master):
                flop_cells.append(name)
        want = dict(mix)
        want[tie] = want.get(tie, 0) + 1
        if count != want:
            wrong_mix.append(cluster)
    verdict(not wrong_mix, f"mix: {len(clusters) - len(wrong_mix)} of {len(clusters)} clusters hold exactly the plan's "
            f"{sum(mix.values())} cells and one tie cell" + (f" (not: {', '.join(wrong_mix[:5])})" if wrong_mix else ""))
    verdict(not flop_cells, f"no spare flop or latch: {len(flop_cells)} found"
            + (f" ({', '.join(flop_cells[:5])})" if flop_cells else ""))

    # TIES AND OPEN OUTPUTS
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    used = []
    untied = []
    for cluster, names in sorted(clusters.items()):
        low, high = f"{prefix}{cluster}_lo", f"{prefix}{cluster}_hi"
        for name in names:
            master = components[name][0]
            if master == tie:
                if pin_net.get((name, "LO")) != low or pin_net.get((name, "HI")) != high:
                    untied.append(f"{name} does not drive {low} and {high}")
                continue
            short = master.split("__")[-1]
            high_input = any(re.fullmatch(p.replace("*", ".*"), short) for p in plan["spare_tie_high_patterns"])
            pins = cells[master]["pins"]
            if not pins:
                sys.exit(f"spare_check: {master} has no signal pins in the cell LEF")
            on_tie, signal, floating, wrong = [], [], [], []
            output_used = False
            for pin, direction in pins.items():
                net = pin_net.get((name, pin))
                if direction != "INPUT":
                    output_used = output_used or net is not None
                elif net == (high if high_input else low):
                    on_tie.append(pin)
                elif net is None:
                    floating.append(pin)
                elif re.fullmatch(re.escape(prefix) + r"\w+_(lo|hi)", net):
                    wrong.append(pin)
                else:
                    signal.append(pin)
            # A cell without outputs (an antenna diode) is in use when its
            # pin is on a signal net.
            has_output = any(d != "INPUT" for d in pins.values())
            in_use = output_used or (not has_output and bool(signal))
            if in_use:
                used.append(name)
            if floating:
                untied.append(f"{name} inputs {','.join(floating)} on no net")
            if wrong:
                untied.append(f"{name} inputs {','.join(wrong)} on the wrong tie")
            if signal and not in_use:
                untied.append(f"{name} inputs {','.join(signal)} off the tie with the output open")
    verdict(not untied, f"ties: {len(untied)} spare inputs floating, on the wrong tie, or off the tie of an unused cell"
            + (f" ({'; '.join(untied[:5])})" if untied else ""))
    lines.append(f"INFO spare cells in use: {len(used)}" + (f" ({', '.join(sorted(used))})" if used else ""))

    # Each tie cell keeps a free site on both sides: no neighbour but fill
    # within one site in its row.
    rows = {}
    for name, (master, x, y, orient) in components.items():
        if "__fill" in master or not master.startswith("sky130_fd_sc_hd__"):
            continue
        rows.setdefault(y, []).append((x, x + round(size(master)[0] * units), name))
    crowded = []
    for cluster, names in clusters.items():
        for name in names:
            master, x, y, orient = components[name]
            if master != tie:
                continue
            right = x + round(size(master)[0] * units)
            for x0, x1, other in rows.get(y, []):
                if other != name and x1 > x - site_width and x0 < right + site_width:
                    crowded.append(f"{name} beside {other}")
    verdict(not crowded, f"tie spacing: {len(crowded)} tie cells without a free site on each side"
            + (f" ({'; '.join(crowded[:5])})" if crowded else ""))

    # AREA
    spare_names = {name for names in clusters.values() for name in names}
    logic_area = 0.0
    spare_area = 0.0
    logic_points = []
    for name, (master, x, y, orient) in components.items():
        if not master.startswith("sky130_fd_sc_hd__") or "__fill" in master or "__tapvpwrvgnd" in master:
            continue
        width, height = size(master)
        if name in spare_names:
            spare_area += width * height
        else:
            logic_area += width * height
            logic_points.append((x / units + width / 2, y / units + height / 2))
    percent = 100.0 * spare_area / logic_area if logic_area else 0.0
    low_pct, high_pct = float(plan["spare_area_min_pct"]), float(plan["spare_area_max_pct"])
    verdict(logic_area > 0 and low_pct <= percent <= high_pct,
            f"area: spares {spare_area:.0f} um2, {percent:.2f} % of {logic_area:.0f} um2 of logic "
            f"(plan {low_pct:g} to {high_pct:g} %)")

    # DISTANCE
    centres = []
    for cluster, names in sorted(clusters.items()):
        xs = [components[n][1] / units + size(components[n][0])[0] / 2 for n in names]
        ys = [components[n][2] / units + size(components[n][0])[1] / 2 for n in names]
        centres.append((cluster, sum(xs) / len(xs), sum(ys) / len(ys)))
    bucket = 100.0
    grid = {}
    for cluster, x, y in centres:
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((cluster, x, y))
    largest = (0.0, None, None)
    for px, py in logic_points:
        best = None
        reach = 0
        column, row = int(px // bucket), int(py // bucket)
        while best is None or best[0] > (reach - 1) * bucket:
            for i in range(column - reach, column + reach + 1):
                for j in range(row - reach, row + reach + 1):
                    if max(abs(i - column), abs(j - row)) != reach:
                        continue
                    for cluster, x, y in grid.get((i, j), []):
                        distance = math.hypot(px - x, py - y)
                        if best is None or distance < best[0]:
                            best = (distance, cluster, (px, py))
            reach += 1
            if reach > 100:
                break
        if best is None:
            break
        if best[0] > largest[0]:
            largest = best
    limit = float(plan["spare_max_distance"])
    if largest[1] is None:
        verdict(False, "distance: no logic cell has a cluster within reach")
    else:
        where = f"logic cell at {largest[2][0]:.1f} {largest[2][1]:.1f} um, cluster {largest[1]}"
        verdict(largest[0] <= limit, f"distance: largest {largest[0]:.1f} um from a logic cell to its nearest "
                f"cluster, plan {limit:g} um ({where})")

    lines.append(f"{failed} failed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        open(args.report, "w").write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
