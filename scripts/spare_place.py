#!/usr/bin/env python3
"""Places of the spare cells in the free sites of a routed block.

The clusters follow the plan in the stage settings: one in each square of
the grid that holds logic, and extra sets beside each group of registers.
Each cell goes to the nearest run of free sites that no cell or macro halo
covers and that no met1 wire or via pad crosses, so that
its pins can be reached without moving the wires that are there.
"""
import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import read_lef, read_settings  # noqa: E402

MET1_HALF_WIDTH = 0.07                 # um
MET1_SPACING = 0.14                    # um
VIA_PAD = 0.17                         # um, half the met1 pad of mcon and via1
RAIL = 0.24                            # um of met1 rail at each row edge


def read_block(path, units_hint=1000):
    units = units_hint
    rows = []
    cells = []
    blockages = []
    shapes = []
    section = None
    statement = ""
    placed = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[words.index("STEP") + 1])))
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("NETS"):
                section = "nets"
            elif stripped.startswith("BLOCKAGES"):
                section = "blockages"
            continue
        if stripped.startswith("END "):
            section = None
            statement = ""
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "components":
            match = placed.match(text)
            if not match:
                sys.exit(f"spare_place: unplaced or unread component: {text[:100]}")
            name, master, x, y, orient = match.groups()
            cells.append((name, master, int(x), int(y), orient))
        elif section == "blockages":
            match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                blockages.append(tuple(int(v) for v in match.groups()))
        elif section == "nets" and "ROUTED" in text:
            shapes.extend(met1_shapes(text.split("+ ROUTED", 1)[1]))
    if not rows or not cells:
        sys.exit(f"spare_place: {path} lacks rows or components")
    return units, rows, cells, blockages, shapes


def met1_shapes(routing):
    """Centre lines of met1 segments and the points of vias that land on
    met1, from the routing of one net."""
    found = []
    for part in re.split(r"\bNEW\b", routing):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        vias = []
        index = 1
        last = [None, None]
        while index < len(words):
            word = words[index]
            if word == "(" and index + 3 < len(words):
                coordinates = []
                index += 1
                while words[index] != ")":
                    coordinates.append(words[index])
                    index += 1
                x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                last = [x, y]
                points.append((x, y))
            elif word == "RECT":
                break
            elif re.match(r"^[A-Za-z_][\w]*$", word) and points and word not in ("TAPER", "TAPERRULE", "STYLE",
                                                                                     "MASK", "VIRTUAL", "SHAPE"):
                vias.append((points[-1], word))
            index += 1
        if layer == "met1" and len(points) >= 2:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                found.append(("wire", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        for (x, y), via in vias:
            if layer in ("li1", "met1"):
                found.append(("via", x, y, x, y))
    return found


def read_pin_spans(path):
    """x extent of each signal pin's li1 shapes, by cell and pin."""
    spans = {}
    cell = pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = words[1]
            spans[cell] = {}
        elif words[0] == "PIN" and cell:
            pin = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and cell and pin and layer == "li1":
            x0, x1 = float(words[1]), float(words[3])
            low, high = spans[cell].get(pin, (x0, x1))
            spans[cell][pin] = (min(low, x0), max(high, x1))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--padded", nargs="*", default=[],
                        help="masters that keep a free site on each side, as the flow's placement padding")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.settings).read()
    plan = read_settings(args.settings)
    for name in ("spare_pitch", "spare_macro_halo", "spare_group_pattern", "spare_group_gap", "spare_group_sets",
                 "spare_displacement_limit"):
        match = re.search(rf"^set {name} (\S+)", text, re.M)
        if not match:
            sys.exit(f"spare_place: {args.settings} does not set {name}")
        plan[name] = match.group(1)
    sizes = read_lef(args.lef)
    pin_spans = read_pin_spans(args.lef)
    for path in args.macro_lef:
        sizes.update(read_lef(path))
    units, rows, cells, blockages, shapes = read_block(args.def_file)

    def size(master):
        if master not in sizes or not sizes[master]["size"]:
            sys.exit(f"spare_place: {master} is in no LEF given")
        width, height = sizes[master]["size"]
        return round(width * units), round(height * units)

    # ROWS
    # Rows that a macro splits share a y. Each y becomes one row, and the
    # stretches between its pieces are blocked.
    by_y = {}
    for x, y, orient, count, step in rows:
        by_y.setdefault(y, []).append((x, x + count * step, orient, step))
    rows = []
    holes = []
    for y, pieces in sorted(by_y.items()):
        pieces.sort()
        step = pieces[0][3]
        low, high = pieces[0][0], max(p[1] for p in pieces)
        if (low - pieces[0][0]) % step or any((p[0] - low) % step for p in pieces):
            sys.exit(f"spare_place: the rows at y {y} are off one site grid")
        rows.append((low, y, pieces[0][2], (high - low) // step, step))
        for (_, end, _, _), (start, _, _, _) in zip(pieces, pieces[1:]):
            if start > end:
                holes.append((len(rows) - 1, end, start))
    row_y = [row[1] for row in rows]
    row_height = row_y[1] - row_y[0]
    site = rows[0][4]
    core_x = min(row[0] for row in rows)
    core_y = row_y[0]

    def rows_touching(y0, y1):
        first = max(0, bisect.bisect_right(row_y, y0) - 1)
        found = []
        for index in range(first, len(rows)):
            if rows[index][1] >= y1:
                break
            if rows[index][1] + row_height > y0:
                found.append(index)
        return found

    blocked = [[] for _ in rows]
    for index, start, end in holes:
        blocked[index].append((start, end))

    def block(x0, y0, x1, y1):
        for index in rows_touching(y0, y1):
            blocked[index].append((x0, x1))

    # CELLS, HALOS AND BLOCKAGES
    halo = round(float(plan["spare_macro_halo"]) * units)
    logic = []
    group_cells = []
    logic_area = 0.0
    for name, master, x, y, orient in cells:
        width, height = size(master)
        if "sram" in master:
            block(x - halo, y - halo, x + width + halo, y + height + halo)
            continue
        if "__fill" in master:
            continue
        padding = site if master in args.padded else 0
        block(x - padding, y, x + width + padding, y + height)
        if "__tapvpwrvgnd" in master:
            continue
        logic.append((x + width // 2, y + height // 2))
        logic_area += width * height / units / units
        if re.fullmatch(plan["spare_group_pattern"].replace(".", r"\.").replace("*", ".*"), name) and \
                re.search(r"__(s?df|edf)", master):
            group_cells.append((x + width // 2, y + height // 2))
    # Soft placement blockages keep the channels between macros free of the
    # placer's logic. The logic that stands there still gets its spares.

    # Wires: a met1 centre line blocks its width and spacing; a via pad its
    # pad and spacing. The rails at the row edges are left out.
    clearance = round((MET1_HALF_WIDTH + MET1_SPACING) * units)
    pad = round((VIA_PAD + MET1_SPACING) * units)
    rail = round(RAIL * units)
    wired = [[] for _ in rows]
    for kind, x0, y0, x1, y1 in shapes:
        margin = clearance if kind == "wire" else pad
        for index in rows_touching(y0 - margin, y1 + margin):
            bottom = rows[index][1] + rail
            top = rows[index][1] + row_height - rail
            if y1 + margin <= bottom or y0 - margin >= top:
                continue
            wired[index].append((x0 - margin, x1 + margin))

    def merged(intervals):
        out = []
        for start, end in sorted(intervals):
            if out and start <= out[-1][1]:
                out[-1][1] = max(out[-1][1], end)
            else:
                out.append([start, end])
        return out

    free_of_wires = [merged(w) for w in wired]
    occupied = [merged(b) for b in blocked]

    # CLUSTERS
    pitch = round(float(plan["spare_pitch"]) * units)
    bins = {}
    for x, y in logic:
        bins.setdefault(((x - core_x) // pitch, (y - core_y) // pitch), []).append((x, y))

    halos = []
    for name, master, x, y, orient in cells:
        if "sram" in master:
            width, height = size(master)
            halos.append((x - halo, y - halo, x + width + halo, y + height + halo))

    def in_halo(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in halos)

    clusters = []
    for (column, row), points in sorted(bins.items(), key=lambda item: (item[0][1], item[0][0])):
        x = core_x + column * pitch + pitch // 2
        y = core_y + row * pitch + pitch // 2
        if in_halo(x, y):
            x, y = min(points, key=lambda p: (abs(p[0] - x) + abs(p[1] - y), p))
        clusters.append((f"r{row:02d}c{column:02d}", x, y))
    groups = []
    last = None
    for point in sorted(group_cells):
        if last is None or point[0] - last[0] > float(plan["spare_group_gap"]) * units:
            groups.append([])
        groups[-1].append(point)
        last = point
    for number, group in enumerate(groups, 1):
        middle = len(group) // 2
        x = sorted(p[0] for p in group)[middle]
        y = sorted(p[1] for p in group)[middle]
        for set_number in range(int(plan["spare_group_sets"])):
            clusters.append((f"g{number}{'abcdefgh'[set_number]}", x, y))

    # PLACES
    tie = plan["spare_tie"]
    limit = float(plan["spare_displacement_limit"]) * units
    mix = [(tie, 1)] + list(plan["spare_mix"].items())
    lines = []
    largest = 0.0

    def take(index, start, end):
        intervals = occupied[index]
        position = bisect.bisect_left(intervals, [start, end])
        intervals.insert(position, [start, end])
        occupied[index] = merged(intervals)

    def gaps(intervals, low, high):
        cursor = low
        for start, end in intervals:
            if end <= cursor:
                continue
            if start >= high:
                break
            if start > cursor:
                yield cursor, start
            cursor = max(cursor, end)
        if cursor < high:
            yield cursor, high

    for name, tx, ty in clusters:
        number = {}
        for master, count in mix:
            width, height = size(master)
            padding = site if master == tie else 0
            pins = sizes[master]["pins"]
            # Every signal pin: inputs and tie outputs now, the other outputs
            # when a metal-only change takes the cell.
            reached = list(pins)
            if any(p not in pin_spans.get(master, {}) for p in reached):
                sys.exit(f"spare_place: {master} has a pin without li1 shapes in the LEF")
            spans = [(round(pin_spans[master][p][0] * units), round(pin_spans[master][p][1] * units))
                     for p in reached]
            for _ in range(count):
                short = master.split("__")[-1]
                cell = f"{name}_tie" if master == tie else f"{name}_{short}_{number.get(short, 0)}"
                number[short] = number.get(short, 0) + 1
                best = None
                centre = bisect.bisect_right(row_y, ty) - 1
                for offset in range(0, 200):
                    if best and offset * row_height - row_height > best[0]:
                        break
                    for index in sorted({centre - offset, centre + offset}):
                        if index < 0 or index >= len(rows):
                            continue
                        x0, y0, orient, count_sites, step = rows[index]
                        low, high = x0, x0 + count_sites * step
                        dy = abs(y0 + row_height // 2 - ty)
                        # Cells may not overlap anything, and no met1 may
                        # cross the cell's signal pins.
                        wires = free_of_wires[index]
                        starts = [w[0] for w in wires]

                        def pins_clear(x):
                            for a, b in spans:
                                low_x, high_x = x + a, x + b
                                position = bisect.bisect_right(starts, high_x) - 1
                                if position >= 0 and wires[position][1] > low_x:
                                    return False
                            return True

                        for start, end in gaps(occupied[index], low, high):
                            start += padding
                            end -= padding
                            first = x0 + -(-(start - x0) // step) * step
                            last_x = x0 + ((end - width - x0) // step) * step
                            if last_x < first:
                                continue
                            want = min(max(x0 + round((tx - width // 2 - x0) / step) * step, first), last_x)
                            for distance_steps in range(0, 400):
                                found = False
                                for x in sorted({want - distance_steps * step, want + distance_steps * step}):
                                    if x < first or x > last_x:
                                        continue
                                    cost = abs(x + width // 2 - tx) + dy
                                    if best is not None and cost >= best[0]:
                                        continue
                                    if pins_clear(x):
                                        best = (cost, index, x, orient)
                                        found = True
                                if found or (want - distance_steps * step < first and
                                             want + distance_steps * step > last_x):
                                    break
                if best is None or best[0] > limit:
                    sys.exit(f"spare_place: no free site for {cell} within the limit of cluster {name}")
                cost, index, x, orient = best
                largest = max(largest, cost / units)
                take(index, x - padding, x + width + padding)
                lines.append(f"{cell} {master} {x} {rows[index][1]} {orient} {name} {tx} {ty}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_place: {len(clusters)} clusters, {len(lines)} cells, largest distance from a cluster's "
          f"target {largest:.1f} um, {len(shapes)} met1 shapes read, logic area {logic_area:.0f} um2")


if __name__ == "__main__":
    main()
