"""Arbiter testbench vectors of the ring-rule settings at the ends of their ranges, written
into the folders beside this file by `python3 tests/cases/ring_bands/bands.py` from the
repository root. Every expected word comes from the model."""
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "sim" / "tb" / "vectors"))

from model import tile  # noqa: E402

FOLDER = Path(__file__).resolve().parent
GRID = tile.GRID
BASE = tile.Settings()


def square(hit, circle):
    return (16 * hit[0] - circle[0]) ** 2 + (16 * hit[1] - circle[1]) ** 2


def error(hit, circle):
    return square(hit, circle) - circle[2] ** 2


def inside(hit, circle, width):
    return max(circle[2] - width, 0) ** 2 <= square(hit, circle) <= (circle[2] + width) ** 2


def cells(test):
    return [(x, y) for y in range(GRID) for x in range(GRID) if test((x, y))]


def candidate(plane, circle, count=20):
    x16, y16, r16 = circle
    return tile.Candidate(plane, min(x16 >> 4, GRID - 1), min(y16 >> 4, GRID - 1), count, x16, y16, r16)


def event(name, hits, candidates):
    return name, list(hits), list(candidates)


def nearest_outside(circle, width, inner, count):
    """Cells just outside a band, at its inner or its outer end."""
    limit = max(circle[2] - width, 0) ** 2 if inner else (circle[2] + width) ** 2
    outside = cells(lambda h: not inside(h, circle, width) and (square(h, circle) < limit) == inner)
    return sorted(outside, key=lambda h: abs(square(h, circle) - limit))[:count]


# sharing band 1 and 15 at r16 16 and 1023

def sharing_event(name, circle, width):
    # Every member twice, so that the ring holds at least eight, and the cells nearest the
    # sharing band outside it once, inside the rank band, where they add to the strength only.
    members = cells(lambda h: inside(h, circle, width))
    members = sorted(members, key=lambda h: abs(error(h, circle)), reverse=True)[:56]
    outside = [h for h in nearest_outside(circle, width, True, 8) + nearest_outside(circle, width, False, 8)
               if inside(h, circle, BASE.rank_width)]
    hits = members * max(2, -(-8 // len(members))) + outside
    return event(name, hits[:tile.MAX_HITS], [candidate(0, circle, len(hits))])


# The square of (1023 + 1) is 2^20, and every cell of the band about (1023, 0, 1023) lies
# within 2,047 of 1023^2.
SHARE_1_EVENTS = [
    lambda: sharing_event("share_1_r16_16", (513, 512, 16), 1),
    lambda: sharing_event("share_1_r16_1023", (1023, 0, 1023), 1),
]

SHARE_15_EVENTS = [
    lambda: sharing_event("share_15_r16_16", (512, 513, 16), 15),
    lambda: sharing_event("share_15_r16_1023", (1023, 0, 1023), 15),
    # the largest quotient: every member one cell from the centre, |e| = 16^2 - 1 = 255
    lambda: event("share_15_r16_1", [(33, 32), (31, 32), (32, 33), (32, 31)] * 32,
                  [candidate(0, (512, 512, 1), 128)]),
]


# rank band 1 and 63

def rank_event(name, a, b, width, b_first):
    # A holds eight hits nearest its circle and the two cells of its rank band nearest the
    # band's ends, and the cells just outside the band's ends add nothing. B holds ten hits
    # on its own circle, or eleven when b_first. A's key is the smaller, so A is taken first
    # on the tie and second against eleven, unless its band miscounts at either end.
    apart = lambda h, circle: not inside(h, circle, width + 32)
    members = sorted(cells(lambda h: inside(h, a, BASE.share_width) and apart(h, b)),
                     key=lambda h: abs(error(h, a)))[:8]
    band = [h for h in cells(lambda h: inside(h, a, width) and apart(h, b)) if h not in members]
    ends = [min(band, key=lambda h: square(h, a)), max(band, key=lambda h: square(h, a))]
    beyond = [h for h in nearest_outside(a, width, True, 8) if apart(h, b)][:2] + [
        h for h in nearest_outside(a, width, False, 8) if apart(h, b)][:2]
    own = sorted(cells(lambda h: apart(h, a)), key=lambda h: abs(error(h, b)))[:10 + int(b_first)]
    return event(name, members + ends + beyond + own, [candidate(1, a, 30), candidate(2, b, 30)])


RANK_63 = ((0, 0, 1023), (1023, 1023, 1023))
RANK_1 = ((512, 512, 160), (208, 208, 160))

RANK_63_EVENTS = [
    lambda: rank_event("rank_63_tie", *RANK_63, 63, False),
    lambda: rank_event("rank_63_behind", *RANK_63, 63, True),
]

RANK_1_EVENTS = [
    lambda: rank_event("rank_1_tie", *RANK_1, 1, False),
    lambda: rank_event("rank_1_behind", *RANK_1, 1, True),
]


# report threshold 1

EMPTY_A = (512, 512, 160)
EMPTY_B = (536, 512, 160)
EMPTY_C = (488, 512, 160)
SINGLE = (160, 800, 128)


def won_by(ring, other):
    """Cells of A's sharing band that ring wins and that lie outside other's rank band."""
    return cells(lambda h: inside(h, EMPTY_A, 12) and inside(h, ring, 12)
                 and abs(error(h, ring)) < abs(error(h, EMPTY_A)) and not inside(h, other, 16))


def emptied_event():
    # Ring A is taken first, with twelve hits, and every hit of its sharing band goes to B
    # or C, which are taken after it with two hits of their own (the ring threshold is 2),
    # so A ends with no member. D is taken with six hits and keeps one.
    own_b = cells(lambda h: inside(h, EMPTY_B, 12) and not inside(h, EMPTY_A, 16) and not inside(h, EMPTY_C, 16))
    own_c = cells(lambda h: inside(h, EMPTY_C, 12) and not inside(h, EMPTY_A, 16) and not inside(h, EMPTY_B, 16))
    single = cells(lambda h: inside(h, SINGLE, 12))[:1]
    rim = cells(lambda h: inside(h, SINGLE, 16) and not inside(h, SINGLE, 12))[:5]
    hits = won_by(EMPTY_B, EMPTY_C) + won_by(EMPTY_C, EMPTY_B) + own_b[:2] + own_c[:2] + single + rim
    candidates = [candidate(1, EMPTY_A, 40), candidate(2, EMPTY_B, 30), candidate(3, EMPTY_C, 30),
                  candidate(4, SINGLE, 10)]
    return event("report_1_emptied", hits, candidates)


REPORT_1_EVENTS = [emptied_event]


# report threshold 128

TWELVE = [(32 + dx, 32 + dy) for dx, dy in [(10, 0), (-10, 0), (0, 10), (0, -10), (6, 8), (-6, 8), (6, -8),
                                             (-6, -8), (8, 6), (-8, 6), (8, -6), (-8, -6)]]


def full_ring(name, count):
    return event(name, (TWELVE * 11)[:count], [candidate(2, (512, 512, 160), count)])


REPORT_128_EVENTS = [
    lambda: full_ring("report_128_full", 128),
    lambda: full_ring("report_128_short", 127),
]


# the largest sharing event of the specification (Ring arbiter, Sharing cycles)

SHARING_CELLS = [(41, 38), (23, 38), (41, 26), (23, 26), (38, 41), (26, 41), (38, 23), (26, 23)]


def largest_sharing_event():
    hits = [cell for cell in SHARING_CELLS for _ in range(16)]
    return event("largest_sharing", hits, [candidate(p, (512, 512, 160), 20) for p in range(tile.PLANES)])


SHARING = BASE.with_(strip_width=12)

SETS = {
    "share_1": (BASE.with_(share_width=1), SHARE_1_EVENTS),
    "share_15": (BASE.with_(share_width=15), SHARE_15_EVENTS),
    "rank_63": (BASE.with_(rank_width=63), RANK_63_EVENTS),
    "report_1": (BASE.with_(report_threshold=1, ring_threshold=2), REPORT_1_EVENTS),
    "rank_1": (BASE.with_(rank_width=1), RANK_1_EVENTS),
    "report_128": (BASE.with_(report_threshold=128), REPORT_128_EVENTS),
    "sharing_12": (SHARING, [largest_sharing_event]),
    "sharing_15": (SHARING.with_(share_width=15), [largest_sharing_event]),
}


def built(name):
    settings, makers = SETS[name]
    return settings, [maker() for maker in makers]


def rings(settings, made):
    _, hits, candidates = made
    return tile.arbitrate(candidates, hits, settings)


def write(name, out=FOLDER):
    import arbiter_vectors

    settings, made = built(name)
    flags = dict(missing=0, truncation=0, overflow=0, resync=0)
    events = [(0x0900 + k, hits, candidates, flags) for k, (_, hits, candidates) in enumerate(made)]
    counts = arbiter_vectors.write(out / name, settings, settings.late_limit, events, np.random.default_rng(21))
    (out / name / "cases.txt").write_text("".join(
        f"{k} {event_name} " + " ".join(f"{r.count}:{r.quality}" for r in rings(settings, m)) + "\n"
        for k, m in enumerate(made) for event_name in [m[0]]))
    return counts


def main():
    for name in SETS:
        print(f"{name}: ring counts {write(name)}")


if __name__ == "__main__":
    main()
