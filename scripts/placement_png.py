#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON as a small PNG, one colour per unit."""
import argparse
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
    args = parser.parse_args()
    design = json.loads(Path(args.netlist).read_text())
    if len(design["modules"]) != 1:
        sys.exit("placement_png: the routed netlist should hold exactly one module")
    cells = next(iter(design["modules"].values()))["cells"]
    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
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
    write_png(Path(args.png), width, height, pixels)
    print(f"{len(placed)} placed cells drawn on {columns} x {rows} tiles into {args.png}")


if __name__ == "__main__":
    main()
