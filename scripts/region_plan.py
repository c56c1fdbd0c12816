#!/usr/bin/env python3
"""Region table of the compact outline.

For each outline (60 % and 55 % utilization) and each candidate macro
arrangement, the core is cut into regions: the free area outside the macros
and their 60 um channels (every macro edge carries pins, so every edge keeps
one, the core edge included), less the taps' share. Each region is set
against the cell area of the units that the data flow puts there, grown by
the ratio of routed to floorplan cell area that release 2.0's layout gave,
and judged against a local density ceiling.

Inputs: the unit areas that scripts/unit_areas.tcl writes from release 2.0's
power-grid database, and the cell and macro figures of that floorplan. The
tables are written in reStructuredText to standard output.
"""
import argparse
import math
import sys

import numpy as np

SITE = 0.46
ROW = 2.72
MARGIN_X = math.ceil(10.0 / SITE) * SITE
MARGIN_Y = math.ceil(10.0 / ROW) * ROW
ASPECT = 1.2
CHANNEL = 60.0
FACING = 100.0
BANK = (683.1, 416.54)        # sky130_sram_2kbyte_1rw1r_32x512_8, six of them
AVERAGE = (479.78, 397.5)     # sky130_sram_1kbyte_1rw1r_32x256_8, two of them
KEEPOUT = 10.0
TAP_SHARE = 0.46 / (2 * 14.0)  # one tap of 0.46 um every two tap distances of 14 um
GRID = 2.0                     # um per raster step


def snap(value, origin, step, up):
    steps = (value - origin) / step
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return origin + steps * step


def outline(utilization, cells, macros):
    keepout = 6 * (BANK[0] + 2 * KEEPOUT) * (BANK[1] + 2 * KEEPOUT) \
        + 2 * (AVERAGE[0] + 2 * KEEPOUT) * (AVERAGE[1] + 2 * KEEPOUT)
    area = (cells + macros - TAP_SHARE * keepout) / (utilization - TAP_SHARE)
    width = round(math.sqrt(area / ASPECT) / SITE) * SITE
    height = round(width * ASPECT / ROW) * ROW
    return width, height


def arrangement(name, width, height):
    """Macro boxes (x1, y1, x2, y2) in core coordinates, as flow/floorplan.tcl
    computes them from the west band that the row of two banks leaves."""
    west_band = math.floor(width - 2 * BANK[0] - 3 * CHANNEL - 1.0)
    west_x = snap(west_band + CHANNEL, 0, SITE, True)
    east_x = snap(west_x + BANK[0] + CHANNEL, 0, SITE, True)
    north_y = snap(height - CHANNEL - BANK[1], 0, ROW, False)
    south_y = snap(CHANNEL, 0, ROW, True)
    middle = (north_y + south_y + BANK[1]) / 2
    upper_y = snap(middle + FACING / 2, 0, ROW, True)
    lower_y = snap(middle - FACING / 2 - BANK[1], 0, ROW, False)
    boxes = {
        "u_bank_m0": (west_x, north_y), "u_bank_m1": (east_x, north_y),
        "u_bank_r0": (west_x, south_y), "u_bank_r1": (east_x, south_y),
    }
    if name.startswith("A"):
        # Release 2.0's: the twiddle and history column on the east edge, the
        # average banks right-aligned beside it, so that the strip west of
        # them joins the west band.
        column_x = snap(width - CHANNEL - BANK[0], 0, SITE, False)
        average_x = snap(column_x - CHANNEL - AVERAGE[0], 0, SITE, False)
    else:
        # B: the average banks left-aligned on the banks' west line and the
        # column on the east edge, so that the free strip lies between them.
        column_x = snap(width - CHANNEL - BANK[0], 0, SITE, False)
        average_x = west_x
    average_lower_y = snap(lower_y + BANK[1] - AVERAGE[1], 0, ROW, False)
    boxes.update({
        "u_twiddle": (column_x, upper_y), "u_history": (column_x, lower_y),
        "u_avg_re": (average_x, upper_y), "u_avg_im": (average_x, average_lower_y),
    })
    out = {}
    for macro, (x, y) in boxes.items():
        w, h = AVERAGE if macro.startswith("u_avg") else BANK
        out[macro] = (x, y, x + w, y + h)
    return west_band, out


def regions(name, width, height, west_band, boxes):
    """Free raster of the core, cut into named regions."""
    nx, ny = int(width / GRID), int(height / GRID)
    xs = (np.arange(nx) + 0.5) * GRID
    ys = (np.arange(ny) + 0.5) * GRID
    x, y = np.meshgrid(xs, ys, indexing="xy")
    free = np.ones_like(x, dtype=bool)
    for (x1, y1, x2, y2) in boxes.values():
        free &= ~((x > x1 - CHANNEL) & (x < x2 + CHANNEL) & (y > y1 - CHANNEL) & (y < y2 + CHANNEL))
    m_low = min(boxes["u_bank_m0"][1], boxes["u_bank_m1"][1])
    r_high = max(boxes["u_bank_r0"][3], boxes["u_bank_r1"][3])
    mid_high = max(boxes[m][3] for m in ("u_twiddle", "u_avg_re"))
    mid_low = min(boxes[m][1] for m in ("u_history", "u_avg_im"))
    average_x1 = min(boxes["u_avg_re"][0], boxes["u_avg_im"][0])
    average_x2 = max(boxes["u_avg_re"][2], boxes["u_avg_im"][2])
    column_x1 = boxes["u_twiddle"][0]
    cut = {}
    west = x < west_band
    cut["west band, APB part (north of the middle rows)"] = west & (y >= mid_high)
    cut["west band, digitizer part (beside the middle rows)"] = west & (y < mid_high) & (y >= mid_low)
    cut["west band, results part (south of the middle rows)"] = west & (y < mid_low)
    inner = ~west
    if name.startswith("A"):
        cut["strip west of the average banks"] = inner & (x < average_x1) & (y > r_high) & (y < m_low) \
            & (y >= mid_low - CHANNEL) & (y < mid_high + CHANNEL)
    else:
        cut["strip between the average banks and the column"] = inner & (x > average_x2) & (x < column_x1) \
            & (y >= mid_low - CHANNEL) & (y < mid_high + CHANNEL)
        cut["strip west of the average banks"] = inner & (x < average_x1) & (y > r_high) & (y < m_low) \
            & (y >= mid_low - CHANNEL) & (y < mid_high + CHANNEL)
    cut["north engine band"] = inner & (y >= mid_high + CHANNEL) & (y < m_low)
    cut["south engine band"] = inner & (y < mid_low - CHANNEL) & (y > r_high)
    used = np.zeros_like(free)
    table = {}
    for region, mask in cut.items():
        mask = mask & free & ~used
        used |= mask
        table[region] = mask.sum() * GRID * GRID * (1 - TAP_SHARE)
    rest = free & ~used
    table["elsewhere"] = rest.sum() * GRID * GRID * (1 - TAP_SHARE)
    return table


# Units by the data flow: which region each unit's cells go to, as shares.
# A: the engines in the bands beside their banks. A2: the bands closed to
# the placer, every unit in the west band and the strip. B: the correction
# unit between the average banks and the column.
PLACEMENT = {
    "A": {
        "west band, APB part (north of the middle rows)": {"u_apb": 1, "u_regs": 1, "u_fft.u_engine_m": 0.3, "u_fft": 0.5},
        "west band, digitizer part (beside the middle rows)": {"u_capture": 1, "u_gearbox": 1, "u_clkgen": 1, "u_seq": 1,
                                                              "u_correct": 0.45},
        "west band, results part (south of the middle rows)": {"u_results": 1, "u_fit": 1, "u_fft.u_engine_r": 0.3,
                                                              "u_fft": 0.5},
        "strip west of the average banks": {"u_correct": 0.55},
        "north engine band": {"u_fft.u_engine_m": 0.7},
        "south engine band": {"u_fft.u_engine_r": 0.7},
    },
    "A2": {
        "west band, APB part (north of the middle rows)": {"u_apb": 1, "u_regs": 1, "u_fft.u_engine_m": 1, "u_fft": 0.5},
        "west band, digitizer part (beside the middle rows)": {"u_capture": 1, "u_gearbox": 1, "u_clkgen": 1, "u_seq": 1,
                                                              "u_correct": 0.3, "u_fft.u_engine_r": 0.5},
        "west band, results part (south of the middle rows)": {"u_results": 1, "u_fit": 1, "u_fft.u_engine_r": 0.5,
                                                              "u_fft": 0.5},
        "strip west of the average banks": {"u_correct": 0.7},
        "north engine band": {},
        "south engine band": {},
    },
    "B": {
        "west band, APB part (north of the middle rows)": {"u_apb": 1, "u_regs": 1, "u_fft.u_engine_m": 0.3, "u_fft": 0.5},
        "west band, digitizer part (beside the middle rows)": {"u_capture": 1, "u_gearbox": 1, "u_clkgen": 1, "u_seq": 1},
        "west band, results part (south of the middle rows)": {"u_results": 1, "u_fit": 1, "u_fft.u_engine_r": 0.3,
                                                              "u_fft": 0.5},
        "strip between the average banks and the column": {"u_correct": 1},
        "strip west of the average banks": {},
        "north engine band": {"u_fft.u_engine_m": 0.7},
        "south engine band": {"u_fft.u_engine_r": 0.7},
    },
}

# Regions that an arrangement closes to the placer.
CLOSED = {"A2": {"north engine band", "south engine band"}}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--units", required=True, help="unit areas from scripts/unit_areas.tcl")
    parser.add_argument("--cells", type=float, required=True, help="cell area of the scan netlist, um2")
    parser.add_argument("--macros", type=float, required=True, help="macro area, um2")
    parser.add_argument("--growth", type=float, required=True, help="routed over floorplan cell area")
    parser.add_argument("--ceiling", type=float, required=True, help="local density ceiling")
    args = parser.parse_args()

    units = {}
    with open(args.units) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, _count, area = line.split()
            units[name] = float(area)
    missing = {u for plan in PLACEMENT.values() for shares in plan.values() for u in shares} - set(units)
    if missing:
        sys.exit(f"region_plan: no area for {sorted(missing)}")
    macros_left = {"u_avg_re", "u_avg_im", "u_bank_m0", "u_bank_m1", "u_bank_r0", "u_bank_r1",
                   "u_twiddle", "u_history", "unlabelled"}
    placed = {u for plan in PLACEMENT.values() for shares in plan.values() for u in shares}
    for plan_name, plan in PLACEMENT.items():
        share = {}
        for shares in plan.values():
            for unit, part in shares.items():
                share[unit] = share.get(unit, 0) + part
        wrong = {u: s for u, s in share.items() if abs(s - 1) > 1e-9}
        if wrong or set(units) - macros_left - set(share):
            sys.exit(f"region_plan: arrangement {plan_name} places {wrong or sorted(set(units) - macros_left - set(share))} wrongly")

    worst = {}
    for utilization in (0.60, 0.55):
        width, height = outline(utilization, args.cells, args.macros)
        die = (width + 2 * MARGIN_X) * (height + 2 * MARGIN_Y)
        print(f"Outline at {100 * utilization:.0f} %: core {width:.2f} x {height:.2f} um, "
              f"die {die / 1e6:.3f} mm2\n")
        for name in ("A", "A2", "B"):
            west_band, boxes = arrangement(name, width, height)
            table = regions(name, width, height, west_band, boxes)
            print(f"Arrangement {name} at {100 * utilization:.0f} %, west band {west_band:.1f} um\n")
            rows = [("region", "free um2", "units", "cells um2", "density", "verdict")]
            worst_density = 0.0
            for region, free in table.items():
                if region in CLOSED.get(name, ()):
                    rows.append((region, "closed", "-", "0", "-", "routes only"))
                    continue
                shares = PLACEMENT[name].get(region, {})
                demand = sum(units[u] * s for u, s in shares.items()) * args.growth
                density = demand / free if free else (math.inf if demand else 0.0)
                worst_density = max(worst_density, density)
                verdict = "ok" if density <= args.ceiling else "over"
                label = ", ".join(f"{u}" + (f" {s:.0%}" if s != 1 else "") for u, s in shares.items()) or "-"
                rows.append((region, f"{free:,.0f}", label, f"{demand:,.0f}", f"{density:.2f}", verdict))
            total_free = sum(free for region, free in table.items() if region not in CLOSED.get(name, ()))
            total_demand = sum(units[u] for u in placed) * args.growth
            rows.append(("total", f"{total_free:,.0f}", "", f"{total_demand:,.0f}",
                         f"{total_demand / total_free:.2f}", ""))
            widths = [max(len(r[i]) for r in rows) for i in range(len(rows[0]))]
            rule = "  ".join("=" * w for w in widths)
            print(rule)
            for index, row in enumerate(rows):
                print("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
                if index == 0:
                    print(rule)
            print(rule + "\n")
            worst[(utilization, name)] = worst_density
    print(f"Ceiling {args.ceiling:.2f}, cells grown by {args.growth:.3f}; worst region density: "
          + ", ".join(f"{n} at {100 * u:.0f} % {d:.2f}" for (u, n), d in worst.items()))


if __name__ == "__main__":
    main()
