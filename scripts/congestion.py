#!/usr/bin/env python3
"""Summarize router2's congestion heat maps of one seed: the net groups and tiles that stay
overused over the last third of the iterations, with the units placed on those tiles."""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path


def group(name, depth):
    # names that synthesis and the packer derive from a driven net keep only that net
    name = re.split(r"_TRELLIS_|_LUT4_|_CCU2C|\$CCU2|_DP16KD|_MULT18", name)[0]
    return ".".join(re.sub(r"\[\d+\]", "[]", name).split(".")[:depth])


def read_placement(path):
    tiles = collections.defaultdict(collections.Counter)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"congestion: {path}:{number}: expected name, type and bel")
        match = re.match(r"X(\d+)/Y(\d+)/", fields[2])
        if match:
            tiles[(int(match.group(1)), int(match.group(2)))][group(fields[0], 3)] += 1
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="seed folder with heat/ and placement.txt")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    folder = Path(args.folder)
    by_net = {}
    for path in (folder / "heat").glob("*_by_net_*.csv"):
        by_net[int(re.search(r"_(\d+)\.csv$", path.name).group(1))] = path
    if not by_net:
        sys.exit(f"congestion: no router2 heat maps in {folder / 'heat'}")
    placement = folder / "placement.txt"
    if not placement.exists():
        sys.exit(f"congestion: no {placement}")
    tiles = read_placement(placement)
    last = max(by_net)
    first = max(1, last - last // 3)
    nets = collections.Counter()
    heat = collections.Counter()
    for iteration in range(first, last + 1):
        net_path = by_net.get(iteration)
        tile_path = folder / "heat" / net_path.name.replace("_by_net_", "_by_coordinate_") if net_path else None
        if net_path is None or not tile_path.exists():
            sys.exit(f"congestion: heat maps of iteration {iteration} missing")
        for row in csv.reader(net_path.open()):
            if row:
                nets[group(row[0], 3)] += int(row[1])
        # one row per column x, one entry per row y
        for x, row in enumerate(csv.reader(tile_path.open())):
            for y, value in enumerate(row):
                if value.strip() not in ("", "0"):
                    heat[(x, y)] += int(value)
    print(f"router2 iterations {first} to {last} of {last}")
    print(f"overused wire-iterations {sum(heat.values())} on {len(heat)} tiles")
    print("net groups, overused wire-iterations:")
    for name, count in nets.most_common(args.top):
        print(f"  {count:7d}  {name}")
    units = collections.Counter()
    for tile, count in heat.items():
        for name, cells in tiles[tile].items():
            units[name] += count * cells
    print("units on the overused tiles, weighted by overuse and cells:")
    for name, count in units.most_common(args.top):
        print(f"  {count:7d}  {name}")
    print("tiles, overused wire-iterations:")
    for (x, y), count in heat.most_common(args.top):
        print(f"  {count:7d}  X{x}/Y{y}")


if __name__ == "__main__":
    main()
