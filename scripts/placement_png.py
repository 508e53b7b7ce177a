#!/usr/bin/env python3
"""Draw a nextpnr placement as a small PNG, one colour per unit, from a routed JSON or from
the placement dump of flow/placement_dump.py, with router2's overused tiles outlined."""
import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

UNITS = [
    ("plane", (230, 80, 60)),
    ("peak", (240, 170, 40)),
    ("arbiter", (70, 160, 70)),
    ("builder", (60, 120, 220)),
    ("receiver", (150, 90, 200)),
    ("link", (150, 90, 200)),
    ("output", (200, 90, 160)),
    ("eth", (40, 180, 190)),
    ("register", (40, 180, 190)),
    ("sdram", (120, 120, 120)),
    ("clock", (0, 0, 0)),
]
OTHER = (170, 170, 170)
SLOT = {"SLICEA": (0, 0), "SLICEB": (1, 0), "SLICEC": (0, 1), "SLICED": (1, 1)}


def colour(name):
    lowered = name.lower()
    for key, rgb in UNITS:
        if key in lowered:
            return rgb
    return OTHER


def overused_tiles(folder):
    maps = {int(re.search(r"_(\d+)\.csv$", path.name).group(1)): path
            for path in folder.glob("*_by_coordinate_*.csv")}
    if not maps:
        sys.exit(f"placement_png: no router2 heat maps in {folder}")
    last = max(maps)
    tiles = set()
    for iteration in range(max(1, last - last // 3), last + 1):
        if iteration not in maps:
            sys.exit(f"placement_png: heat map of iteration {iteration} missing")
        # one row per column x, one entry per row y
        for x, row in enumerate(csv.reader(maps[iteration].open())):
            for y, value in enumerate(row):
                if value.strip() not in ("", "0"):
                    tiles.add((x, y))
    return tiles


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--heat", help="router2 heat map folder; tiles overused in the last third of the iterations are outlined")
    args = parser.parse_args()
    placed = []
    if args.netlist.endswith(".json"):
        design = json.loads(Path(args.netlist).read_text())
        if len(design["modules"]) != 1:
            sys.exit("placement_png: the routed netlist should hold exactly one module")
        cells = next(iter(design["modules"].values()))["cells"]
        bels = [(name, cell.get("attributes", {}).get("NEXTPNR_BEL")) for name, cell in cells.items()]
    else:
        bels = []
        for number, line in enumerate(Path(args.netlist).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"placement_png: {args.netlist}:{number}: expected name, type and bel")
            bels.append((fields[0], fields[2]))
    for name, bel in bels:
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), match.group(3), name))
    if not placed:
        sys.exit("placement_png: no placed cells in the netlist")
    columns = max(p[0] for p in placed) + 1
    rows = max(p[1] for p in placed) + 1
    cell_size = 2 * args.scale
    width, height = columns * cell_size, rows * cell_size
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, slot, name in placed:
        dx, dy = SLOT.get(slot, (0, 0))
        size = args.scale if slot in SLOT else cell_size
        rgb = colour(name)
        for py in range(y * cell_size + dy * args.scale, y * cell_size + dy * args.scale + size):
            for px in range(x * cell_size + dx * args.scale, x * cell_size + dx * args.scale + size):
                if py < height and px < width:
                    pixels[py][px] = rgb
    outlined = overused_tiles(Path(args.heat)) if args.heat else set()
    for x, y in outlined:
        for step in range(cell_size):
            for px, py in ((x * cell_size + step, y * cell_size), (x * cell_size + step, y * cell_size + cell_size - 1),
                           (x * cell_size, y * cell_size + step), (x * cell_size + cell_size - 1, y * cell_size + step)):
                if py < height and px < width:
                    pixels[py][px] = (0, 0, 0)
    write_png(Path(args.png), width, height, pixels)
    print(f"{len(placed)} placed cells drawn on {columns} x {rows} tiles into {args.png}"
          + (f", {len(outlined)} overused tiles outlined" if args.heat else ""))


if __name__ == "__main__":
    main()
