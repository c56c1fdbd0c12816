#!/usr/bin/env python3
"""Congestion map of a global route: the tracks over capacity on each gcell
edge of the route's congestion report, summed in bins over the die, with
the macros outlined. Writes a PNG without any imaging library."""
import argparse
import re
import struct
import zlib


def read_def(path):
    die = None
    macros = []
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = [v / units for v in numbers[:4]]
            elif "sky130_sram_" in line and ("FIXED" in line or "PLACED" in line):
                x, y = (int(v) / units for v in re.search(r"\( (-?\d+) (-?\d+) \)", line).groups())
                orient = line.split(")")[-1].split()[0]
                size = (683.1, 416.54) if "2kbyte" in line else (479.78, 397.5)
                macros.append((x, y, x + size[0], y + size[1], orient))
            elif line.startswith("COMPONENTS") and die is None:
                raise SystemExit(f"congestion_image: no DIEAREA before COMPONENTS in {path}")
    if die is None:
        raise SystemExit(f"congestion_image: no DIEAREA in {path}")
    return die, macros


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed or placed DEF, for die and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=20.0, help="um per bin")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    columns = int((die[2] - die[0]) / args.bin) + 1
    rows = int((die[3] - die[1]) / args.bin) + 1
    grid = [[0] * columns for _ in range(rows)]
    text = open(args.report).read()
    entries = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not entries:
        raise SystemExit(f"congestion_image: no entry of {args.report} could be read")
    total = 0
    for over, x1, y1, x2, y2 in entries:
        x = (float(x1) + float(x2)) / 2 - die[0]
        y = (float(y1) + float(y2)) / 2 - die[1]
        grid[min(rows - 1, int(y / args.bin))][min(columns - 1, int(x / args.bin))] += int(over)
        total += int(over)
    peak = max(max(row) for row in grid) or 1

    width, height = columns * args.scale, rows * args.scale
    pixels = [[20] * (3 * width) for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            if not value:
                continue
            level = min(1.0, value / peak)
            colour = (255, int(230 * (1 - level)), 0)
            for dy in range(args.scale):
                line = pixels[height - 1 - (row * args.scale + dy)]
                for dx in range(args.scale):
                    x = 3 * (column * args.scale + dx)
                    line[x:x + 3] = colour
    for x1, y1, x2, y2, _orient in macros:
        px1, px2 = (int((v - die[0]) / args.bin * args.scale) for v in (x1, x2))
        py1, py2 = (int((v - die[1]) / args.bin * args.scale) for v in (y1, y2))
        for px in range(max(0, px1), min(width, px2 + 1)):
            for py in (py1, py2):
                if 0 <= py < height:
                    pixels[height - 1 - py][3 * px:3 * px + 3] = (90, 140, 255)
        for py in range(max(0, py1), min(height, py2 + 1)):
            for px in (px1, px2):
                if 0 <= px < width:
                    pixels[height - 1 - py][3 * px:3 * px + 3] = (90, 140, 255)
    write_png(args.out, width, height, pixels)
    print(f"congestion image: {len(entries)} edges over capacity, {total} tracks, "
          f"peak {peak} tracks in a {args.bin:.0f} um bin, written to {args.out}")


if __name__ == "__main__":
    main()
