#!/usr/bin/env python3
"""Directed events for the quality word of the ring arbiter testbench.

The rings and their hits are placed by hand, and the expected words come from the
reference below, which follows the specification's arbiter rules and quality formula
without the model.
"""
import argparse
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

RANK_WIDTH = 16
SHARE_WIDTH = 12
REPORT_THRESHOLD = 8
MAX_RINGS = 8
MAX_CANDIDATES = 32
MAX_HITS = 128
GRID = 64

DEFAULT_RADII = (8, 9, 10, 11, 12, 13, 14, 15)
# The radius registers take any 5-bit value, so plane 0 holds 0 and plane 7 the largest, 31.
# Plane 1 holds 2, the smallest radius of a legal set.
LIMIT_RADII = (0, 2, 10, 13, 17, 21, 26, 31)
RING_THRESHOLD = 6
STRIP_WIDTH = 16


@dataclass(frozen=True)
class Candidate:
    plane: int
    x: int
    y: int
    count: int
    x16: int
    y16: int
    r16: int

    def key(self):
        return (self.plane, self.y, self.x)

    def circle(self):
        return (self.x16, self.y16, self.r16)

    def beat(self, last):
        return (int(last) << 56 | self.plane << 52 | self.x << 46 | self.y << 40 | self.count << 32
                | self.x16 << 20 | self.y16 << 10 | self.r16)


# reference

def error(hit, circle):
    x16, y16, r16 = circle
    return (16 * hit[0] - x16) ** 2 + (16 * hit[1] - y16) ** 2 - r16 * r16


def in_band(hit, circle, width):
    x16, y16, r16 = circle
    square = (16 * hit[0] - x16) ** 2 + (16 * hit[1] - y16) ** 2
    return max(r16 - width, 0) ** 2 <= square <= (r16 + width) ** 2


def quality(total, r16, members):
    if r16 == 0:
        return 65535
    return min(65535, (16 * total + r16 * members) // (2 * r16 * members))


@dataclass
class Ring:
    candidate: Candidate
    members: list
    errors: list

    @property
    def count(self):
        return len(self.members)

    @property
    def quality(self):
        return quality(sum(self.errors), self.candidate.r16, self.count)

    def word(self):
        c = self.candidate
        return (c.x16 << 54 | c.y16 << 44 | c.r16 << 34 | self.count << 26 | c.plane << 23
                | self.quality)


def arbitrate(candidates, hits, ring_threshold=RING_THRESHOLD, strip_width=STRIP_WIDTH):
    """Reported rings in the order taken, each with its final members and their |e|."""
    hits = hits[:MAX_HITS]
    pool = sorted(candidates, key=lambda c: (-c.count, c.key()))[:MAX_CANDIDATES]
    live = [True] * len(hits)
    taken = []
    while pool and len(taken) < MAX_RINGS:
        best = None
        for c in pool:
            strength = sum(1 for i, h in enumerate(hits) if live[i] and in_band(h, c.circle(), RANK_WIDTH))
            if best is None or strength > best[0] or (strength == best[0] and c.key() < best[1].key()):
                best = (strength, c)
        if best[0] < ring_threshold:
            break
        chosen = best[1]
        taken.append(chosen)
        for i, h in enumerate(hits):
            if in_band(h, chosen.circle(), strip_width):
                live[i] = False
        pool.remove(chosen)

    rings = [Ring(c, [], []) for c in taken]
    for h in hits:
        owner = None
        for k, c in enumerate(taken):
            if in_band(h, c.circle(), SHARE_WIDTH):
                magnitude = abs(error(h, c.circle()))
                if owner is None or magnitude < owner[1]:
                    owner = (k, magnitude)
        if owner is not None:
            rings[owner[0]].members.append(h)
            rings[owner[0]].errors.append(owner[1])
    return [ring for ring in rings if ring.count >= REPORT_THRESHOLD]


# construction

def candidate_for(plane, circle, hits):
    x16, y16, r16 = circle
    count = sum(1 for h in hits if in_band(h, circle, RANK_WIDTH))
    return Candidate(plane, min(x16 // 16, GRID - 1), min(y16 // 16, GRID - 1), min(count, 255),
                     x16, y16, r16)


def band_cells(circle, width=SHARE_WIDTH, avoid=()):
    x16, y16, r16 = circle
    xs = range(max(0, (x16 - r16 - width) // 16), min(GRID, (x16 + r16 + width) // 16 + 2))
    ys = range(max(0, (y16 - r16 - width) // 16), min(GRID, (y16 + r16 + width) // 16 + 2))
    return [(x, y) for y in ys for x in xs
            if in_band((x, y), circle, width) and not any(in_band((x, y), a, RANK_WIDTH) for a in avoid)]


def spread(cells, circle, count, rng):
    """count cells of a band, about evenly in angle."""
    x16, y16, _ = circle
    ordered = sorted(cells, key=lambda h: math.atan2(16 * h[1] - y16, 16 * h[0] - x16))
    step = len(ordered) / count
    start = rng.random() * step
    return [ordered[int(start + k * step) % len(ordered)] for k in range(count)]


@dataclass
class Case:
    name: str
    hits: list
    candidates: list
    # (count, quality) of every reported ring, worked out by hand, or None
    expected: list = None


def exact_case():
    # twelve cells at exactly ten cells from (32, 32): the error of every hit is zero
    offsets = [(10, 0), (-10, 0), (0, 10), (0, -10), (6, 8), (-6, 8), (6, -8), (-6, -8),
               (8, 6), (-8, 6), (8, -6), (-8, -6)]
    hits = [(32 + dx, 32 + dy) for dx, dy in offsets]
    circle = (512, 512, 160)
    return Case("exact", hits, [candidate_for(2, circle, hits)], [(12, 0)])


# Ring A (r16 160) and ring B share hit SHARED, |e| 3,000 about A and 400 about B. A is taken
# first and B wins the hit in the sharing, so A reports its other ten hits, whose |e| add up
# to 4,000: q = floor((16 * 4000 + 1600) / 3200) = 20. Keeping the moved hit in A's sum
# would give floor((16 * 7000 + 1600) / 3200) = 35.
MOVED_A = (386, 514, 160)
MOVED_B = (688, 452, 176)
SHARED = (32, 27)
MOVED_A_HITS = [(15, 28), (20, 23), (24, 22), (30, 24), (34, 31), (33, 37), (29, 41), (22, 42),
                (17, 39), (15, 36)]
MOVED_B_HITS = [(33, 23), (40, 17), (47, 18), (53, 25), (53, 34), (45, 39), (36, 36)]


def moved_case(name, shared_first):
    others = MOVED_A_HITS + MOVED_B_HITS
    hits = [SHARED] + others if shared_first else others + [SHARED]
    candidates = [candidate_for(2, MOVED_A, hits), candidate_for(3, MOVED_B, hits)]
    return Case(name, hits, candidates, [(10, 20), (8, None)])


# The shared hit moves twice when a third ring C (|e| 396) is taken after B. A still reports
# 20, and B keeps eight hits with one more of its own.
MOVED_C = (548, 294, 144)
MOVED_C_HITS = [(25, 17), (29, 12), (34, 9), (40, 12), (43, 21), (38, 27), (29, 25)]


def moved_twice_case():
    hits = MOVED_C_HITS + [SHARED] + MOVED_B_HITS + [(54, 30)] + MOVED_A_HITS
    candidates = [candidate_for(2, MOVED_A, hits), candidate_for(3, MOVED_B, hits),
                  candidate_for(1, MOVED_C, hits)]
    return Case("moved_twice", hits, candidates, [(10, 20), (8, None), (8, None)])


def dropped_owner_case():
    # ring C is taken with six hits of its own and wins one hit of A, then holds seven and
    # is dropped; A reports ten hits without the one it lost
    rng = random.Random(11)
    a = (386, 514, 160)
    c = (600, 380, 144)
    stolen = next(h for h in band_cells(a) if in_band(h, c, SHARE_WIDTH)
                  and abs(error(h, c)) < abs(error(h, a)))
    own_a = spread(band_cells(a, avoid=[c]), a, 10, rng)
    own_c = spread(band_cells(c, avoid=[a]), c, 6, rng)
    hits = own_a + own_c + [stolen]
    rng.shuffle(hits)
    candidates = [candidate_for(2, a, hits), candidate_for(1, c, hits)]
    return Case("dropped_owner", hits, candidates, [(10, None)])


def sharing_tie_case():
    # one hit lies at the same |e| from both rings and stays with the ring taken first
    rng = random.Random(12)
    a = (386, 514, 160)
    b = (634, 470, 176)
    tie = (30, 24)
    assert error(tie, a) == error(tie, b) == 136
    own_a = spread(band_cells(a, avoid=[b]), a, 9, rng)
    own_b = spread(band_cells(b, avoid=[a]), b, 8, rng)
    hits = own_b + [tie] + own_a
    candidates = [candidate_for(2, a, hits), candidate_for(3, b, hits)]
    return Case("sharing_tie", hits, candidates, [(10, None), (8, None)])


# Ten hits with |e| adding up to 4,100 about ROUND_A give 8 S / (r16 n) = 20.5 exactly, which
# rounds up to 21. Nine with 3,689 about ROUND_B give 20.497, which rounds down to 20.
ROUND_A = (384, 513, 160)
ROUND_B = (704, 577, 160)
ROUND_A_HITS = [(14, 32), (21, 22), (32, 26), (25, 42), (14, 31), (32, 38), (30, 24), (23, 42),
                (14, 33), (16, 26)]
ROUND_B_HITS = [(54, 38), (53, 41), (38, 28), (54, 36), (50, 28), (34, 37), (36, 30), (52, 30),
                (54, 37)]


def rounding_case():
    hits = ROUND_A_HITS + ROUND_B_HITS
    candidates = [candidate_for(2, ROUND_A, hits), candidate_for(2, ROUND_B, hits)]
    return Case("rounding_tie", hits, candidates, [(10, 21), (9, 20)])


# With r16 and n odd, 16 S + r16 n can lie one below a multiple of 2 r16 n. Nine hits with |e|
# adding up to 3,713 about STEP give floor(60857 / 2898) = 20, one step short of 21.
STEP = (513, 513, 161)
STEP_HITS = [(24, 26), (30, 22), (32, 22), (38, 24), (42, 30), (40, 38), (33, 42), (26, 40),
             (22, 33)]


def rounding_step_case():
    return Case("rounding_step", STEP_HITS, [candidate_for(2, STEP, STEP_HITS)], [(9, 20)])


def eight_hits_case():
    # a ring of exactly eight hits is reported, a taken ring of seven is not
    rng = random.Random(14)
    a = (300, 700, 144)
    b = (760, 300, 192)
    hits = spread(band_cells(a, avoid=[b]), a, 8, rng) + spread(band_cells(b, avoid=[a]), b, 7, rng)
    candidates = [candidate_for(1, a, hits), candidate_for(4, b, hits)]
    return Case("eight_hits", hits, candidates, [(8, None)])


def eight_rings_case(seed):
    # eight rings with hits outside every other ring's rank band, and a ninth that the
    # limit of eight leaves untaken
    rng = random.Random(seed)
    while True:
        circles = []
        for plane in range(9):
            radius = DEFAULT_RADII[plane % 8]
            centre = [rng.randint(16 * radius // 2, 1008 - 16 * radius // 2) for _ in range(2)]
            circles.append((centre[0], centre[1], 16 * radius + rng.randint(-6, 6)))
        sizes = [rng.randint(9, 14) for _ in range(8)] + [7]
        chosen = []
        for k, circle in enumerate(circles):
            cells = band_cells(circle, avoid=circles[:k] + circles[k + 1:])
            if len(cells) < 2 * sizes[k]:
                break
            chosen.append(spread(cells, circle, sizes[k], rng))
        if len(chosen) < 9:
            continue
        hits = [h for group in chosen for h in group]
        rng.shuffle(hits)
        candidates = [candidate_for(k % 8, circle, hits) for k, circle in enumerate(circles)]
        rings = arbitrate(candidates, hits)
        if len(rings) == 8 and all(r.count == len(g) for r, g in zip(
                sorted(rings, key=lambda r: circles.index(r.candidate.circle())), chosen)):
            return Case(f"eight_rings_{seed}", hits, candidates)


def smallest_radius_case():
    # r16 32, a radius of 2 cells in plane 1, every cell of the sharing band
    circle = (522, 300, 32)
    hits = band_cells(circle)
    return Case("smallest_radius", hits, [candidate_for(1, circle, hits)])


def zero_radius_case():
    # r16 0 in plane 0: eight hits at d^2 = 128 give S = 1,024 and a divisor of zero, so q is
    # the limit 65535
    circle = (520, 520, 0)
    hits = [(32, 32), (33, 32), (32, 33), (33, 33)] * 2
    return Case("zero_radius", hits, [candidate_for(0, circle, hits)], [(8, 65535)])


def largest_error_case():
    # 128 copies of a hit 508 sixteenths from a centre with r16 496, the largest |e|
    # (12,048) in the sharing band: S = 1,542,144, 16 S + r16 n = 24,737,792 and
    # 2 r16 n = 126,976, so q = 194
    circle = (500, 512, 496)
    hits = [(63, 32)] * MAX_HITS
    return Case("largest_error", hits, [candidate_for(7, circle, hits)], [(128, 194)])


def largest_count_case():
    # 128 distinct hits of the largest |e| in the band of r16 496
    circle = (500, 515, 496)
    cells = sorted(band_cells(circle), key=lambda h: (-abs(error(h, circle)), h))[:MAX_HITS]
    random.Random(15).shuffle(cells)
    return Case("largest_count", cells, [candidate_for(7, circle, cells)])


def check(case):
    rings = arbitrate(case.candidates, case.hits)
    if case.expected is not None:
        got = [(r.count, r.quality) for r in rings]
        if len(got) != len(case.expected) or any(
                g[0] != e[0] or (e[1] is not None and g[1] != e[1]) for g, e in zip(got, case.expected)):
            raise SystemExit(f"{case.name}: reference gives {got}, worked out {case.expected}")
    return rings


def directed_cases():
    return [exact_case(), eight_hits_case(), eight_rings_case(21), moved_case("moved", False),
             moved_case("moved_first", True), moved_twice_case(), dropped_owner_case(),
             sharing_tie_case(), rounding_case(), rounding_step_case(), eight_rings_case(22)]


def quality_set():
    cases = directed_cases()
    return cases + cases[::-1]


def limits_set():
    before = [exact_case(), moved_case("moved", False), largest_error_case()]
    after = [smallest_radius_case(), zero_radius_case(), largest_error_case(), largest_count_case(),
             exact_case(), moved_case("moved", False)]
    return before, after


def write(out, cases, radii, second=None, seed=1):
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)
    hit_lines, event_lines, candidate_lines, expected_lines, names = [], [], [], [], []
    for number, case in enumerate(cases):
        rings = check(case)
        for i, (x, y) in enumerate(case.hits):
            hit_lines.append(f"{(int(i == len(case.hits) - 1) << 13) | y << 6 | x:04x}")
        event_lines.append(f"{number << 48 | len(case.hits) << 24:016x}")
        order = list(case.candidates)
        rng.shuffle(order)
        for i, c in enumerate(order):
            candidate_lines.append(f"{c.beat(i == len(order) - 1):015x}")
        words = [number << 48 | len(rings) << 44] + [ring.word() for ring in rings]
        for i, word in enumerate(words):
            expected_lines.append(f"{int(i == len(words) - 1) << 64 | word:017x}")
        names.append(f"{number} {case.name} " + " ".join(f"{r.count}:{r.quality}" for r in rings))
    settings = [RING_THRESHOLD, STRIP_WIDTH, radius_word(radii), 0]
    if second is not None:
        # radii from an event on
        settings += [radius_word(second[0]), second[1]]
    (out / "settings.txt").write_text("".join(f"{value:x}\n" for value in settings))
    (out / "sizes.txt").write_text(
        f"{len(event_lines)} {len(hit_lines)} {len(candidate_lines)} {len(expected_lines)}\n")
    for name, lines in (("hits", hit_lines), ("events", event_lines),
                        ("candidates", candidate_lines), ("expected", expected_lines),
                        ("cases", names)):
        (out / f"{name}.txt").write_text("\n".join(lines) + "\n")
    return names


def radius_word(radii):
    return sum(r << 5 * p for p, r in enumerate(radii))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("set", choices=["quality", "limits"])
    parser.add_argument("out", type=Path)
    args = parser.parse_args(argv)
    if args.set == "quality":
        names = write(args.out, quality_set(), DEFAULT_RADII)
    else:
        before, after = limits_set()
        names = write(args.out, before + after, DEFAULT_RADII, (LIMIT_RADII, len(before)))
    print("\n".join(names))


if __name__ == "__main__":
    sys.exit(main())
