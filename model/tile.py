import math
from dataclasses import dataclass, field, replace

import numpy as np

from model import linkcode, patterns

GRID = patterns.GRID
PLANES = patterns.PLANES
LINKS = 8
MAX_HITS = 128
MAX_RINGS = 8
MAX_CANDIDATES = 32
PLANE_CANDIDATES = 8


@dataclass(frozen=True)
class Settings:
    peak_threshold: int = 6
    ring_threshold: int = 6
    strip_width: int = 16
    radii: tuple = patterns.DEFAULT_RADII
    event_timeout: int = 1875
    loss_limit: int = 4
    late_limit: int = 7350
    window_low: int = 0
    window_high: int = 0xFFFF
    # the tile implements the defaults; the other values are kept for the studies
    rank: str = "band"
    rank_width: int = 16
    share_width: int = 12
    octants: int = 0
    unvote: bool = False
    fit_passes: int = 2
    fit_gather: int = 24
    fit_width: int = 12
    report_threshold: int = 8
    recenter: bool = False
    compete: str = "raw"

    def with_(self, **changes):
        return replace(self, **changes)


@dataclass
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

    def beat(self, last=False):
        return ((int(last) << 56) | (self.plane << 52) | (self.x << 46) | (self.y << 40)
                | (self.count << 32) | (self.x16 << 20) | (self.y16 << 10) | self.r16)


@dataclass
class Ring:
    x16: int
    y16: int
    r16: int
    count: int
    plane: int
    quality: int = 0

    def word(self):
        return linkcode.ring_word(self.x16, self.y16, self.r16, self.count, self.plane, self.quality)


@dataclass
class Event:
    number: int
    hits: list = field(default_factory=list)
    missing: int = 0
    truncation: int = 0
    overflow: int = 0
    resync: int = 0


# vote

_OFFSETS = {}


def offsets(radius):
    if radius not in _OFFSETS:
        _OFFSETS[radius] = np.array(patterns.pattern_offsets(radius), dtype=np.int64).reshape(-1, 2)
    return _OFFSETS[radius]


def vote(hits, radii):
    """Accumulator counts [plane, y, x] after voting every hit."""
    counts = np.zeros((len(radii), GRID, GRID), dtype=np.int64)
    if not hits:
        return counts
    points = np.array(hits, dtype=np.int64).reshape(-1, 2)
    for p, radius in enumerate(radii):
        table = offsets(radius)
        cx = (points[:, None, 0] - table[None, :, 0]).ravel()
        cy = (points[:, None, 1] - table[None, :, 1]).ravel()
        on_grid = (cx >= 0) & (cx < GRID) & (cy >= 0) & (cy < GRID)
        np.add.at(counts[p], (cy[on_grid], cx[on_grid]), 1)
    # hardware count is 8 bits; at most 128 hits reach a plane, so no wrap
    return counts


# scan

_NEIGHBORS = [(dp, dy, dx) for dp in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)
              if (dp, dy, dx) != (0, 0, 0)]


def local_maxima(counts, peak_threshold):
    """Mask of the cells that pass the 3 x 3 x 3 candidate rule."""
    planes = counts.shape[0]
    padded = np.full((planes + 2, GRID + 2, GRID + 2), -1, dtype=np.int64)
    padded[1:-1, 1:-1, 1:-1] = counts
    keep = counts >= peak_threshold
    for dp, dy, dx in _NEIGHBORS:
        neighbor = padded[1 + dp:1 + dp + planes, 1 + dy:1 + dy + GRID, 1 + dx:1 + dx + GRID]
        # a neighbor with a larger key may equal the cell, one with a smaller key may not
        if (dp, dy, dx) > (0, 0, 0):
            keep &= neighbor <= counts
        else:
            keep &= neighbor < counts
    return keep


def round16(a, b):
    if b == 0:
        return 0
    magnitude = (32 * abs(a) + b) // (2 * b)
    return magnitude if a >= 0 else -magnitude


def clamp10(value):
    return max(0, min(1023, value))


def refine(counts, radii, p, x, y):
    c = int(counts[p, y, x])
    total = sum_x = sum_y = 0
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            if 0 <= x + i < GRID and 0 <= y + j < GRID:
                w = int(counts[p, y + j, x + i])
                total += w
                sum_x += i * w
                sum_y += j * w
    c_lo = int(counts[p - 1, y, x]) if p > 0 else 0
    c_hi = int(counts[p + 1, y, x]) if p < len(radii) - 1 else 0
    weight = c_lo + c + c_hi
    shift = 0
    if p < len(radii) - 1:
        shift += c_hi * (radii[p + 1] - radii[p])
    if p > 0:
        shift -= c_lo * (radii[p] - radii[p - 1])
    return (clamp10(16 * x + round16(sum_x, total)),
            clamp10(16 * y + round16(sum_y, total)),
            clamp10(16 * radii[p] + round16(shift, weight)))


def scan(counts, radii, peak_threshold):
    """Candidates of every plane, each plane's eight strongest, in plane order."""
    keep = local_maxima(counts, peak_threshold)
    result = []
    for p in range(len(radii)):
        ys, xs = np.nonzero(keep[p])
        cells = sorted(zip(ys.tolist(), xs.tolist()), key=lambda c: (-int(counts[p, c[0], c[1]]), c[0], c[1]))
        for y, x in cells[:PLANE_CANDIDATES]:
            x16, y16, r16 = refine(counts, radii, p, x, y)
            result.append(Candidate(p, x, y, int(counts[p, y, x]), x16, y16, r16))
    return result


# arbiter

def pattern_mask(points, x, y, radius):
    d2 = (points[:, 0] - x) ** 2 + (points[:, 1] - y) ** 2
    return (d2 >= radius * radius - radius + 1) & (d2 <= radius * radius + radius)


def band_mask(points, x16, y16, r16, width):
    d2 = (16 * points[:, 0] - x16) ** 2 + (16 * points[:, 1] - y16) ** 2
    inner = max(r16 - width, 0)
    return (d2 >= inner * inner) & (d2 <= (r16 + width) ** 2)


def octant_coverage(points, x, y):
    dx = points[:, 0] - x
    dy = points[:, 1] - y
    octant = (np.floor(np.arctan2(dy, dx) / (np.pi / 4)).astype(np.int64)) % 8
    return len(set(octant.tolist()))


def round_div(a, b):
    magnitude = (2 * abs(a) + b) // (2 * b)
    return magnitude if a >= 0 else -magnitude


def isqrt_round(value):
    root = math.isqrt(value)
    return root + 1 if value - root * root > root else root


FIT_MIN_MEMBERS = 5
FIT_MAX_MEMBERS = 63
FIT_MAX_SHIFT = 48
FIT_REACH = 480


def circle_fit(points, members, x16, y16, r16):
    """Algebraic circle fit over the member hits; None when it is degenerate."""
    n = int(members.sum())
    if n < FIT_MIN_MEMBERS or n > FIT_MAX_MEMBERS:
        return None
    ox, oy = x16 >> 4, y16 >> 4
    u = [int(v) for v in points[members, 0] - ox]
    v = [int(w) for w in points[members, 1] - oy]
    z = [a * a + b * b for a, b in zip(u, v)]
    su, sv, sz = sum(u), sum(v), sum(z)
    suu = sum(a * a for a in u)
    svv = sum(b * b for b in v)
    suv = sum(a * b for a, b in zip(u, v))
    suz = sum(a * c for a, c in zip(u, z))
    svz = sum(b * c for b, c in zip(v, z))
    kuu = n * suu - su * su
    kvv = n * svv - sv * sv
    kuv = n * suv - su * sv
    kuz = n * suz - su * sz
    kvz = n * svz - sv * sz
    determinant = kuu * kvv - kuv * kuv
    if determinant <= 0:
        return None
    a16 = round_div(8 * (kuz * kvv - kvz * kuv), determinant)
    b16 = round_div(8 * (kvz * kuu - kuz * kuv), determinant)
    if abs(a16) > 1023 or abs(b16) > 1023:
        return None
    spread = 256 * sz - 32 * (a16 * su + b16 * sv) + n * (a16 * a16 + b16 * b16)
    fitted = (16 * ox + a16, 16 * oy + b16, isqrt_round(round_div(spread, n)))
    if not all(0 <= value <= 1023 for value in fitted):
        return None
    return fitted


def fit_circle(points, live, candidate, settings):
    circle = (candidate.x16, candidate.y16, candidate.r16)
    for k in range(settings.fit_passes):
        width = settings.fit_gather if k == 0 else settings.fit_width
        # beyond this reach an offset from the origin cell no longer fits in 6 bits
        if circle[2] + width > FIT_REACH:
            break
        members = live & band_mask(points, *circle, width)
        fitted = circle_fit(points, members, *circle)
        if fitted is None or max(abs(a - b) for a, b in zip(fitted, circle)) > FIT_MAX_SHIFT:
            break
        circle = fitted
    return circle


QUALITY_LIMIT = 65535


def quality(total, members, r16):
    """Mean |e| / 2 r16 of the members in 1/256 of a cell, halves rounded up."""
    divisor = 2 * r16 * members
    # r16 is zero only with a radius register at zero; the divider then saturates
    if divisor == 0:
        return QUALITY_LIMIT
    return min(QUALITY_LIMIT, (16 * total + r16 * members) // divisor)


def compete(points, rings, width, metric="scaled"):
    """Give each hit to the taken ring that explains it best, recount, and sum the |e| of
    each ring's final members into its quality. The error that decides is |d^2 - r^2| / r
    (scaled), |d^2 - r^2| (raw) or the index of the narrowest of a set of nested bands (a
    tuple of widths)."""
    best = [None] * len(points)
    for k, ring in enumerate(rings):
        d2 = (16 * points[:, 0] - ring.x16) ** 2 + (16 * points[:, 1] - ring.y16) ** 2
        inside = band_mask(points, ring.x16, ring.y16, ring.r16, width)
        if isinstance(metric, tuple):
            classes = np.full(len(points), len(metric))
            for q in range(len(metric) - 1, -1, -1):
                classes[band_mask(points, ring.x16, ring.y16, ring.r16, metric[q])] = q
        for i in np.nonzero(inside)[0].tolist():
            error = abs(int(d2[i]) - ring.r16 * ring.r16)
            deviation = error
            # ties are kept by the ring taken first
            if metric == "scaled":
                better = best[i] is None or error * rings[best[i][0]].r16 < best[i][1] * ring.r16
            else:
                if metric != "raw":
                    error = int(classes[i])
                better = best[i] is None or error < best[i][1]
            if better:
                best[i] = (k, error, deviation)

    # a hit counts only for its final owner, with its error about that ring
    counts = [0] * len(rings)
    totals = [0] * len(rings)
    for entry in best:
        if entry is not None:
            counts[entry[0]] += 1
            totals[entry[0]] += entry[2]
    return [replace(ring, count=count, quality=quality(total, count, ring.r16))
            for ring, count, total in zip(rings, counts, totals)]


def strongest(candidates, limit=MAX_CANDIDATES):
    return sorted(candidates, key=lambda c: (-c.count, c.plane, c.y, c.x))[:limit]


def arbitrate(candidates, hits, settings, trace=None):
    """Ring extraction over the kept hits; returns the rings in the order taken."""
    radii = settings.radii
    points = np.array(hits, dtype=np.int64).reshape(-1, 2)
    live = np.ones(len(points), dtype=bool)
    pool = strongest(candidates)
    rings = []
    if settings.rank == "fit":
        circles = {id(c): fit_circle(points, live, c, settings) for c in pool}
    while len(rings) < MAX_RINGS and pool:
        members = np.array([pattern_mask(points, c.x, c.y, radii[c.plane]) for c in pool]).reshape(len(pool), -1)
        if settings.rank == "fit":
            ranked = np.array([band_mask(points, *circles[id(c)], settings.rank_width) for c in pool])
        elif settings.rank == "band":
            ranked = np.array([band_mask(points, c.x16, c.y16, c.r16, settings.rank_width) for c in pool])
        else:
            ranked = members
        strengths = (ranked.reshape(len(pool), -1) & live).sum(axis=1)
        best = None
        for index, candidate in enumerate(pool):
            strength = int(strengths[index])
            if settings.octants:
                near = live & band_mask(points, candidate.x16, candidate.y16, candidate.r16, settings.strip_width)
                if octant_coverage(points[near], candidate.x16 / 16, candidate.y16 / 16) < settings.octants:
                    continue
            if best is None or strength > best[0] or (strength == best[0] and candidate.key() < best[1].key()):
                best = (strength, candidate)
        if trace is not None:
            trace.append(best)
        if best is None or best[0] < settings.ring_threshold:
            break
        strength, chosen = best
        if settings.rank == "fit":
            circle = circles[id(chosen)]
        elif settings.recenter:
            circle = fit_circle(points, live, chosen, settings)
        else:
            circle = (chosen.x16, chosen.y16, chosen.r16)
        rings.append(Ring(*circle, strength, chosen.plane))
        live &= ~band_mask(points, *circle, settings.strip_width)
        pool = [c for c in pool if c is not chosen]
        if settings.unvote:
            taken = {(r.plane, r.x16, r.y16) for r in rings}
            counts = vote([tuple(h) for h in points[live].tolist()], radii)
            pool = strongest([c for c in scan(counts, radii, settings.peak_threshold)
                              if (c.plane, c.x16, c.y16) not in taken])
    if settings.report_threshold:
        rings = [ring for ring in compete(points, rings, settings.share_width, settings.compete)
                 if ring.count >= settings.report_threshold]
    return rings


def find_rings(hits, settings, trace=None):
    counts = vote(hits, settings.radii)
    candidates = scan(counts, settings.radii, settings.peak_threshold)
    return arbitrate(candidates, hits, settings, trace), candidates


# event builder

@dataclass
class Frame:
    """A good link frame as released by the receiver, with its dropped bit."""
    hit_words: list
    dropped: bool = False


class EventBuilder:
    """Event-level builder. Each call gives the frames that the links deliver for one
    event number, None for a link that delivers none."""

    def __init__(self, settings, channel_map=None):
        self.settings = settings
        self.channel_map = channel_map if channel_map is not None else patterns.default_map()
        self.active = [False] * LINKS
        self.misses = [0] * LINKS

    def build(self, number, frames, order=None):
        settings = self.settings
        event = Event(number)
        if not any(self.active):
            event.resync = 1

        for link in range(LINKS):
            frame = frames[link]
            if frame is None:
                event.missing |= 1 << link
                if self.active[link]:
                    self.misses[link] += 1
                    if self.misses[link] >= settings.loss_limit:
                        self.active[link] = False
            else:
                self.active[link] = True
                self.misses[link] = 0
                if frame.dropped:
                    event.overflow = 1

        for link in (order if order is not None else range(LINKS)):
            frame = frames[link]
            if frame is None:
                continue
            for word in frame.hit_words:
                board = word >> 29 & 7
                channel = word >> 20 & 0x1FF
                time = word & 0xFFFF
                entry = self.channel_map[patterns.map_address(board, channel)]
                if not entry >> 12 & 1:
                    continue
                if not settings.window_low <= time <= settings.window_high:
                    continue
                if len(event.hits) == MAX_HITS:
                    event.truncation = 1
                    continue
                event.hits.append((entry & 0x3F, entry >> 6 & 0x3F))
        return event


class OutputLink:
    def __init__(self):
        self.previous = None

    def frame(self, event, rings):
        lost = 0 if self.previous is None else (event.number - self.previous - 1) % 65536
        self.previous = event.number
        header = linkcode.header_word(event.number, len(rings), 0, event.truncation, event.overflow,
                                      event.resync, event.missing, lost)
        return linkcode.output_words(header, [ring.word() for ring in rings])


class Tile:
    def __init__(self, settings=Settings(), channel_map=None):
        self.settings = settings
        self.builder = EventBuilder(settings, channel_map)
        self.output = OutputLink()

    def run_event(self, number, frames, order=None):
        event = self.builder.build(number, frames, order)
        rings, _ = find_rings(event.hits, self.settings)
        return event, rings, self.output.frame(event, rings)
