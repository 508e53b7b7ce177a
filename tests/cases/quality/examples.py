"""Arbiter testbench vectors of the quality examples, written beside this file by
`python3 tests/cases/quality/examples.py` from the repository root."""
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "sim" / "tb" / "vectors"))

from model import tile  # noqa: E402

RADII = (2, 10, 11, 12, 16, 24, 28, 31)
SETTINGS = tile.Settings(radii=RADII)
FOLDER = Path(__file__).resolve().parent


def exact_twelve():
    return [(32 + dx, 32 + dy) for dx, dy in
            [(10, 0), (-10, 0), (0, 10), (0, -10), (6, 8), (-6, 8), (6, -8), (-6, -8),
             (8, 6), (-8, 6), (8, -6), (-8, -6)]]


def eight_hits():
    return [(42, 32), (32, 42), (22, 32), (32, 22), (39, 39), (25, 39), (39, 25), (25, 25)]


SHARED_HIT = (38, 25)


def moved_hit():
    ring_a = [(29, 42), (42, 37), (23, 34), (40, 40), (26, 40), (24, 28), (28, 24), (43, 33),
              (37, 42), (31, 23)]
    ring_b = [(43, 4), (45, 26), (32, 16), (54, 14), (35, 7), (50, 7), (52, 21), (49, 24), (33, 20)]
    return ring_a + [SHARED_HIT] + ring_b


def largest_sum():
    return [(63, 32)] * tile.MAX_HITS


def smallest_radius():
    offsets = [(1, 1), (-1, 1), (1, -1), (-1, -1), (2, 0), (-2, 0), (0, 2), (0, -2),
               (2, 1), (-2, 1), (2, -1), (-2, -1), (1, 2), (-1, 2), (1, -2), (-1, -2)]
    return [(32 + dx, 32 + dy) for dx, dy in offsets]


def largest_radius():
    offsets = [(31, 0), (-31, 0), (0, 31), (0, -31), (22, 22), (-22, 22), (22, -22), (-22, -22)]
    return [(32 + dx, 32 + dy) for dx, dy in offsets]


def rounding_tie():
    return [(22, 32), (25, 25), (39, 25), (40, 26), (42, 33), (34, 42), (30, 42), (22, 33)]


# name, hits, circles (x16, y16, r16) in the order taken, and per reported ring the
# worked sum S of |e|, member count n and quality q
EXAMPLES = [
    ("twelve hits on the circle", exact_twelve, [(512, 512, 160)], [(0, 12, 0)]),
    ("eight hits", eight_hits, [(512, 512, 160)], [(2048, 8, 13)]),
    ("hit moved to a later ring", moved_hit, [(526, 526, 160), (684, 240, 176)],
     [(4000, 10, 20), (7072, 10, 32)]),
    ("largest sum", largest_sum, [(500, 512, 496)], [(1542144, 128, 194)]),
    ("smallest radius", smallest_radius, [(512, 512, 32)], [(4096, 16, 64)]),
    ("largest radius", largest_radius, [(512, 512, 496)], [(7168, 8, 14)]),
    ("rounding tie", rounding_tie, [(512, 514, 160)], [(1680, 8, 11)]),
]


def candidates(hits, circles):
    """One candidate per circle, the first strongest, so the circles are taken in order."""
    result = []
    for k, (x16, y16, r16) in enumerate(circles):
        plane = min(range(len(RADII)), key=lambda p: abs(16 * RADII[p] - r16))
        result.append(tile.Candidate(plane, x16 >> 4, y16 >> 4, 200 - k, x16, y16, r16))
    return result


def check(name, hits, circles, worked):
    rings = tile.arbitrate(candidates(hits, circles), hits, SETTINGS)
    got = [((r.x16, r.y16, r.r16), r.count, r.quality) for r in rings]
    want = [(circle, n, q) for circle, (_, n, q) in zip(circles, worked)]
    if got != want:
        raise SystemExit(f"{name}: model gives {got}, worked values {want}")
    for (total, n, q), (x16, y16, r16) in zip(worked, circles):
        if tile.quality(total, n, r16) != q:
            raise SystemExit(f"{name}: S {total} n {n} r16 {r16} does not give {q}")
    return rings


def events():
    result = []
    for number, (name, make, circles, worked) in enumerate(EXAMPLES):
        hits = make()
        check(name, hits, circles, worked)
        flags = dict(missing=0, truncation=0, overflow=0, resync=0)
        result.append((0x0700 + number, hits, candidates(hits, circles), flags))
    return result


def write(out=FOLDER):
    import arbiter_vectors

    return arbiter_vectors.write(out, SETTINGS, SETTINGS.late_limit, events(), np.random.default_rng(7))


def main():
    print(f"quality: {len(EXAMPLES)} events, ring counts {write()}")


if __name__ == "__main__":
    main()
