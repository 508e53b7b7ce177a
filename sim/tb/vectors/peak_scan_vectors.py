#!/usr/bin/env python3
"""Scan contents and expected candidate beats for the peak_scan testbench, from model.tile."""
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import generator, queue, tile  # noqa: E402

GRID = tile.GRID
PLANES = tile.PLANES
DEFAULT = tile.Settings().radii
THRESHOLD = tile.Settings().peak_threshold

# a scan of the next event this many cycles after the end of the scan of a timed event
SCAN_GAP = 400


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


# events of four rings kept in tests/cases/peak_scan/events.txt

def take_evenly(rings, count):
    """Hits taken from the rings in turn until count are kept."""
    lists = [list(ring.hits) for ring in rings]
    kept = []
    while len(kept) < count and any(lists):
        for hits in lists:
            if hits and len(kept) < count:
                kept.append(hits.pop())
    return kept


def rings_and_noise(rng, count, centres, radii, photons):
    rings = [generator.make_ring(rng, generator.FROZEN, x, y, r, photons) for (x, y), r in zip(centres, radii)]
    generator.assemble(rng, generator.FROZEN, 0, rings, [])
    hits = take_evenly(rings, count)
    seen = set(hits)
    while len(hits) < count:
        cell = tuple(int(v) for v in rng.integers(0, GRID, 2))
        if cell not in seen:
            seen.add(cell)
            hits.append(cell)
    return hits


def near_rings(rng, count, gap_low, gap_high, photons):
    """Four rings whose centres lie on a small square, pairwise at least gap_low apart."""
    while True:
        base = rng.uniform(20, 44, 2)
        centres = [base + rng.uniform(-gap_high, gap_high, 2) for _ in range(4)]
        if all(np.hypot(*(a - b)) >= gap_low for i, a in enumerate(centres) for b in centres[i + 1:]):
            return rings_and_noise(rng, count, centres, rng.uniform(7.5, 15.5, 4), photons)


def spread_rings(rng, count):
    centres = [rng.uniform(0, GRID, 2) for _ in range(4)]
    return rings_and_noise(rng, count, centres, rng.uniform(7.5, 15.5, 4), None)


def overlapping_rings(rng, count):
    """Of 600 events of four rings about one point, the one with the most hot cells."""
    best = (0, None)
    for spread in (0.5, 2, 4, 8):
        for _ in range(150):
            while True:
                base = rng.uniform(20, 44, 2)
                rings = []
                for _ in range(4):
                    x, y = base + rng.uniform(-spread, spread, 2)
                    rings.append(generator.make_ring(rng, generator.FROZEN, x, y, rng.uniform(7.5, 15.5),
                                                     photons=count // 4 + 6))
                if len(generator.assemble(rng, generator.FROZEN, 0, rings, []).hits) >= count:
                    break
            hits = take_evenly(rings, count)
            hot = int((tile.vote(hits, DEFAULT) >= THRESHOLD).sum())
            if hot > best[0]:
                best = (hot, hits)
    return best[1]


def make_events():
    rng = np.random.default_rng(11)
    events = [("overlap_64", overlapping_rings(rng, 64)), ("overlap_128", overlapping_rings(rng, 128))]
    rng = np.random.default_rng(77)
    for label, count, make in (("near_64", 64, lambda: near_rings(rng, 64, 4, 5, 22)),
                               ("rings_64", 64, lambda: spread_rings(rng, 64)),
                               ("rings_128", 128, lambda: spread_rings(rng, 128)),
                               ("near_128", 128, lambda: near_rings(rng, 128, 4, 5, 40)),
                               ("rings_32", 32, lambda: spread_rings(rng, 32)),
                               ("rings_96", 96, lambda: spread_rings(rng, 96))):
        for k in range(8 if label == "near_64" else 4):
            events.append(("%s_%d" % (label, k), make()))
    return events


def write_events(path):
    with open(path, "w") as events_file:
        events_file.write("# written by sim/tb/vectors/peak_scan_vectors.py --write-events\n")
        events_file.write("# one event per line: its name, then the hits as x,y\n")
        for name, hits in make_events():
            events_file.write(name + " " + " ".join("%d,%d" % hit for hit in hits) + "\n")


# event lists: (name, counts, threshold, radii, typical, timed), then optionally paired, for an
# event whose scan is followed at once by that of the next one, and bypass, for an event that
# must take the list bypass of every stage

def stock_cases(rng):
    cases = []

    # typical events, used for the processing time
    for k in range(8):
        event = generator.generate_event(rng)
        cases.append(("typical %d, %d hits" % (k, len(event.hits)),
                      tile.vote(event.hits, DEFAULT), 6, DEFAULT, True, False))

    # full events with extra random hits
    for hits_wanted, threshold in ((64, 5), (128, 4)):
        hits = list(generator.generate_event(rng).hits)
        while len(hits) < hits_wanted:
            hits.append(tuple(int(v) for v in rng.integers(0, GRID, 2)))
        cases.append(("voted %d hits" % hits_wanted, tile.vote(hits[:hits_wanted], DEFAULT),
                      threshold, DEFAULT, False, False))

    # many local maxima of equal counts, so the eight strongest are chosen among ties
    cases.append(("dense low counts", rng.integers(0, 4, (PLANES, GRID, GRID)), 2, DEFAULT, False, False))

    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for p in range(0, PLANES, 2):
        counts[p, 0::2, 0::2] = rng.integers(1, 10, (GRID // 2, GRID // 2))
    cases.append(("checkerboard", counts, 1, DEFAULT, False, False))

    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for p in range(PLANES):
        for y in range(p % 4, GRID, 7):
            for x in range((3 * p) % 5, GRID, 6):
                counts[p, y, x] = 7
    cases.append(("equal peaks", counts, 3, DEFAULT, False, False))

    # plateaus within and across planes, the lowest key wins
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    counts[3, 10:14, 20:25] = 9
    counts[4, 11:13, 21:23] = 9
    counts[6, 40:43, 0:3] = 5
    counts[7, 60:64, 60:64] = 5
    counts[0, 0:2, 0:2] = 4
    cases.append(("plateaus", counts, 4, DEFAULT, False, False))

    cases.append(("empty", np.zeros((PLANES, GRID, GRID), dtype=np.int64), 1, DEFAULT, False, False))

    # large counts, radius registers in any order, negative radius shifts
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for p in range(PLANES):
        for _ in range(12):
            y, x = rng.integers(0, GRID, 2)
            counts[p, y, x] = rng.integers(100, 256)
    counts = np.minimum(counts + rng.integers(0, 60, (PLANES, GRID, GRID)), 255)
    radii = tuple(int(r) for r in rng.integers(0, 32, PLANES))
    cases.append(("large counts, unordered radii", counts, 90, radii, False, False))

    # peaks on the borders and corners
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for p in range(PLANES):
        for y, x in ((0, 0), (0, 63), (63, 0), (63, 63), (0, 17 + p), (63, 30 + p),
                     (20 + p, 0), (40 + p, 63), (1, 1 + p), (62, 62 - p)):
            counts[p, y, x] = rng.integers(3, 40)
        counts[p] += rng.integers(0, 2, (GRID, GRID))
    cases.append(("borders", counts, 3, (5, 9, 10, 14, 15, 22, 23, 31), False, False))

    # every cell hot: the longest walk
    cases.append(("all zero, threshold 0", np.zeros((PLANES, GRID, GRID), dtype=np.int64), 0,
                  DEFAULT, False, False))
    cases.append(("uniform counts, threshold 0", rng.integers(0, 256, (PLANES, GRID, GRID)), 0,
                  DEFAULT, False, False))

    # 128 hits packed into a block of 21 columns, about the most hot cells at threshold 6
    hits = [(22 + k % 21, 29 + k // 21) for k in range(128)]
    cases.append(("packed 128 hits, threshold 6", tile.vote(hits, DEFAULT), 6, DEFAULT, False, False))
    return cases


def border_cases():
    """Ties on bank, tile and plane borders, at the grid corners and in planes 0 and 7."""
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    counts[0, 3:5, 3:5] = 9
    counts[0, 10, 10] = 7
    counts[1, 11, 11] = 7
    counts[7, 40, 40] = 7
    counts[6, 39, 41] = 7
    counts[7, 62:64, 62:64] = 8
    counts[0, 0, 0] = 6
    counts[1, 1, 1] = 6
    counts[3, 7:9, 31:33] = 10
    counts[4, 8, 32] = 10
    cases = [("ties on borders", counts, 6, DEFAULT, False, False)]

    # twelve equal peaks across tile borders and one stronger: the list keeps the stronger
    # and the seven smallest (y, x)
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for y, x in ((3, 60), (4, 0), (3, 3), (0, 63), (7, 7), (8, 4), (3, 20), (4, 16), (11, 1), (12, 2),
                 (15, 63), (16, 0)):
        counts[5, y, x] = 8
    counts[5, 40, 40] = 9
    cases.append(("equal peaks, list limit", counts, 6, DEFAULT, False, False))
    return cases


def stored_cases(names):
    events = queue.read_events()
    return [(name, tile.vote(events[name], DEFAULT), THRESHOLD, DEFAULT, False, name == "overlap_64")
            for name in names]


def low_threshold_cases():
    events = [e for e in generator.generate(200, 4242) if 28 <= len(e.hits) <= 36][:2]
    return [("%d hits, threshold %d" % (len(e.hits), threshold), tile.vote(e.hits, DEFAULT), threshold,
             DEFAULT, False, False) for threshold in (3, 4) for e in events]


def single_cell_cases(rng):
    """One flagged cell in one plane, so that the walk has a single token, issued in the
    cycle the walk ends. The second single cell is scanned with a model event right behind
    it, so that the walk of that event starts as soon as the first one is sent."""
    cases = []
    for plane, y, x in ((3, 20, 30), (0, 63, 0)):
        counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
        counts[plane, y, x] = 7
        cases.append(("single cell (%d, %d) of plane %d" % (x, y, plane), counts, THRESHOLD, DEFAULT,
                      False, False, plane == 0))
    event = generator.generate_event(rng)
    cases.append(("model event, %d hits, after a single cell" % len(event.hits), tile.vote(event.hits, DEFAULT),
                  THRESHOLD, DEFAULT, False, False))
    return cases


def walk_cells():
    """The even cells of the grid in walk order, the four of a tile together."""
    for address in range(256):
        tile_y, tile_x = divmod(address, 16)
        for y, x in ((0, 0), (0, 2), (2, 0), (2, 2)):
            yield 4 * tile_y + y, 4 * tile_x + x


def list_bypass_cases():
    """Candidates of one plane in consecutive cycles, so that an entry arrives at a list
    stage right after the entry before it has written there. Peaks on the even cells are
    not neighbours, so the four of a tile are flagged, pass and are walked back to back."""
    cells = list(walk_cells())
    cases = []
    for name, plane, counts_in_order in (("descending run", 3, range(60, 48, -1)),
                                         ("ascending run", 7, range(49, 61))):
        counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
        for (y, x), count in zip(cells, counts_in_order):
            counts[plane, y, x] = count
        cases.append(("list bypass, " + name, counts, 1, DEFAULT, False, False, False, True))

    # counts that rise along the walk keep entries going deep into the lists, and planes
    # 1, 4 and 6 do not meet in the candidate rule
    rng = np.random.default_rng(29)
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for position, (y, x) in enumerate(cells):
        for plane in (1, 4, 6):
            if rng.random() < 0.6:
                counts[plane, y, x] = 1 + position * 200 // len(cells) + rng.integers(0, 48)
    cases.append(("list bypass, rising counts in three planes", counts, 1, DEFAULT, False, False, False, True))

    # ties on four counts, broken by (y, x) against the walk order
    counts = np.zeros((PLANES, GRID, GRID), dtype=np.int64)
    for y, x in cells:
        counts[2, y, x] = rng.integers(1, 5)
    cases.append(("list bypass, ties in one plane", counts, 1, DEFAULT, False, False, False, True))
    return cases


def unit_cases(rng):
    """The testbench set: the first 20 events are used by index in its directed tests."""
    names = sorted(queue.read_events())
    return (stock_cases(rng) + stored_cases(names) + border_cases() + low_threshold_cases()
            + single_cell_cases(rng) + list_bypass_cases())


def timing_cases(rng):
    """Default-threshold events of 32, 64 and 128 hits for the walk time check."""
    events = queue.read_events()
    cases = []
    for k in range(12):
        event = generator.generate_event(rng)
        cases.append(("model event, %d hits" % len(event.hits), tile.vote(event.hits, DEFAULT),
                      THRESHOLD, DEFAULT, True, False))
    for name in sorted(events):
        cases.append((name, tile.vote(events[name], DEFAULT), THRESHOLD, DEFAULT, False,
                      name.startswith("overlap") or name in ("near_64_1", "near_128_0")))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path, nargs="?")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--set", choices=("unit", "timing"), default="unit")
    parser.add_argument("--write-events", type=Path, help="write the stored events of four rings and stop")
    arguments = parser.parse_args()

    if arguments.write_events:
        write_events(arguments.write_events)
        return
    if arguments.directory is None:
        parser.error("the vector directory is required")

    rng = np.random.default_rng(arguments.seed)
    cases = unit_cases(rng) if arguments.set == "unit" else timing_cases(rng)
    arguments.directory.mkdir(parents=True, exist_ok=True)
    with open(arguments.directory / "counts.hex", "w") as counts_file, \
         open(arguments.directory / "settings.hex", "w") as settings_file, \
         open(arguments.directory / "expected.hex", "w") as expected_file, \
         open(arguments.directory / "expected_count.hex", "w") as count_file, \
         open(arguments.directory / "timing.hex", "w") as timing_file, \
         open(arguments.directory / "model.txt", "w") as model_file, \
         open(arguments.directory / "cases.txt", "w") as names_file:
        for index, (name, counts, threshold, radii, typical, timed, *flags) in enumerate(cases):
            paired, bypass = (flags + [False, False])[:2]
            counts = np.asarray(counts, dtype=np.int64)
            assert counts.min() >= 0 and counts.max() <= 255
            for p in range(PLANES):
                for word in bank_words(counts[p]):
                    counts_file.write("%032x\n" % word)
            radius_field = sum(r << (5 * p) for p, r in enumerate(radii))
            settings_file.write("%013x\n" % ((int(bypass) << 50) | (int(paired) << 49) | (int(typical) << 48)
                                              | (threshold << 40) | radius_field))
            candidates = tile.scan(counts, radii, threshold)
            count_file.write("%02x\n" % len(candidates))
            beats = [c.beat() for c in candidates]
            for k in range(64):
                expected_file.write("%015x\n" % (beats[k] if k < len(beats) else 0))

            # the model's walk time alone and with the scan of the next event during it; a
            # timed event must not take more than a fifth longer than the model
            walk = queue.walk_counts(counts, threshold)
            alone = queue.walk_cycles(walk)
            frozen = queue.walk_cycles(walk, scan_after=SCAN_GAP)
            limit = int(1.2 * frozen) if timed else 0
            timing_file.write("%08x\n" % ((int(timed) << 31) | (SCAN_GAP << 16) | limit))
            model_file.write("%d %s %d %d %d\n" % (index, "timed" if timed else "alone", alone, frozen,
                                                    walk.tokens))
            names_file.write("%d %s: %d candidates, %d flagged cells, %d tiles\n"
                             % (index, name, len(candidates), walk.tokens, walk.tiles))
        (arguments.directory / "events.hex").write_text("%02x\n" % len(cases))
    print("%d events written to %s" % (len(cases), arguments.directory))


if __name__ == "__main__":
    main()
