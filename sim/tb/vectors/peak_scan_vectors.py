#!/usr/bin/env python3
"""Scan contents and expected candidate beats for the peak_scan testbench, from model.tile."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import generator, tile  # noqa: E402

GRID = tile.GRID
PLANES = tile.PLANES
DEFAULT = tile.Settings().radii


def bank_words(plane):
    """256 scan words, the count of bank 4 (y mod 4) + (x mod 4) at bits 8b+7:8b."""
    tiles = plane.reshape(16, 4, 16, 4).transpose(0, 2, 1, 3).reshape(256, 16)
    words = []
    for cells in tiles:
        word = 0
        for bank in range(16):
            word |= int(cells[bank]) << (8 * bank)
        words.append(word)
    return words


def events(rng):
    cases = []

    # typical events, used for the processing time
    for k in range(8):
        event = generator.generate_event(rng)
        cases.append(("typical %d, %d hits" % (k, len(event.hits)),
                      tile.vote(event.hits, DEFAULT), 6, DEFAULT, True))

    # full events with extra random hits
    for hits_wanted, threshold in ((64, 5), (128, 4)):
        hits = list(generator.generate_event(rng).hits)
        while len(hits) < hits_wanted:
            hits.append(tuple(int(v) for v in rng.integers(0, GRID, 2)))
        cases.append(("voted %d hits" % hits_wanted, tile.vote(hits[:hits_wanted], DEFAULT),
                      threshold, DEFAULT, False))

    # many local maxima of equal counts, so the eight strongest are chosen among ties
    cases.append(("dense low counts", rng.integers(0, 4, (PLANES, GRID, GRID)), 2, DEFAULT, False))

    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for p in range(0, PLANES, 2):
        counts[p, 0::2, 0::2] = rng.integers(1, 10, (GRID // 2, GRID // 2))
    cases.append(("checkerboard", counts, 1, DEFAULT, False))

    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for p in range(PLANES):
        for y in range(p % 4, GRID, 7):
            for x in range((3 * p) % 5, GRID, 6):
                counts[p, y, x] = 7
    cases.append(("equal peaks", counts, 3, DEFAULT, False))

    # plateaus within and across planes, the lowest key wins
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    counts[3, 10:14, 20:25] = 9
    counts[4, 11:13, 21:23] = 9
    counts[6, 40:43, 0:3] = 5
    counts[7, 60:64, 60:64] = 5
    counts[0, 0:2, 0:2] = 4
    cases.append(("plateaus", counts, 4, DEFAULT, False))

    cases.append(("empty", np.zeros((PLANES, GRID, GRID), dtype=np.int64), 1, DEFAULT, False))

    # large counts, radius registers in any order, negative radius shifts
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for p in range(PLANES):
        for _ in range(12):
            y, x = rng.integers(0, GRID, 2)
            counts[p, y, x] = rng.integers(100, 256)
    counts = np.minimum(counts + rng.integers(0, 60, (PLANES, GRID, GRID)), 255)
    radii = tuple(int(r) for r in rng.integers(0, 32, PLANES))
    cases.append(("large counts, unordered radii", counts, 90, radii, False))

    # peaks on the borders and corners
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for p in range(PLANES):
        for y, x in ((0, 0), (0, 63), (63, 0), (63, 63), (0, 17 + p), (63, 30 + p),
                     (20 + p, 0), (40 + p, 63), (1, 1 + p), (62, 62 - p)):
            counts[p, y, x] = rng.integers(3, 40)
        counts[p] += rng.integers(0, 2, (GRID, GRID))
    cases.append(("borders", counts, 3, (5, 9, 10, 14, 15, 22, 23, 31), False))

    # every cell hot: the longest walk
    cases.append(("all zero, threshold 0", np.zeros((PLANES, GRID, GRID), dtype=np.int64), 0,
                  DEFAULT, False))
    cases.append(("uniform counts, threshold 0", rng.integers(0, 256, (PLANES, GRID, GRID)), 0,
                  DEFAULT, False))

    # 128 hits packed into a block of 21 columns, about the most hot cells at threshold 6
    hits = [(22 + k % 21, 29 + k // 21) for k in range(128)]
    cases.append(("packed 128 hits, threshold 6", tile.vote(hits, DEFAULT), 6, DEFAULT, False))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    cases = events(rng)
    arguments.directory.mkdir(parents=True, exist_ok=True)
    with open(arguments.directory / "counts.hex", "w") as counts_file, \
         open(arguments.directory / "settings.hex", "w") as settings_file, \
         open(arguments.directory / "expected.hex", "w") as expected_file, \
         open(arguments.directory / "expected_count.hex", "w") as count_file, \
         open(arguments.directory / "cases.txt", "w") as names_file:
        for name, counts, threshold, radii, typical in cases:
            counts = np.asarray(counts, dtype=np.int64)
            assert counts.min() >= 0 and counts.max() <= 255
            for p in range(PLANES):
                for word in bank_words(counts[p]):
                    counts_file.write("%032x\n" % word)
            radius_field = sum(r << (5 * p) for p, r in enumerate(radii))
            settings_file.write("%013x\n" % ((int(typical) << 48) | (threshold << 40) | radius_field))
            candidates = tile.scan(counts, radii, threshold)
            count_file.write("%02x\n" % len(candidates))
            beats = [c.beat() for c in candidates]
            for k in range(64):
                expected_file.write("%015x\n" % (beats[k] if k < len(beats) else 0))
            names_file.write("%s: %d candidates\n" % (name, len(candidates)))
    print("%d events written to %s" % (len(cases), arguments.directory))


if __name__ == "__main__":
    main()
