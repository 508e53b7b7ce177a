import argparse
import math
import sys
import time
from dataclasses import dataclass

import numpy as np

from model import generator, tile
from model.tile import Settings

CENTER_TOLERANCE = 2.0
RADIUS_TOLERANCE = 1.5
MIN_HITS = 10
MIN_SEPARATION = 4.0


@dataclass
class Result:
    settings: Settings
    events: int
    eligible: int
    found: int
    fakes: int
    misses: list
    fake_list: list
    matched_quality: list
    fake_quality: list

    @property
    def efficiency(self):
        return self.found / self.eligible if self.eligible else 0.0

    @property
    def fake_rate(self):
        return self.fakes / self.events

    def line(self):
        s = self.settings
        extra = []
        if s.rank != "pattern":
            extra.append(f"rank={s.rank}/{s.rank_width}")
        if s.octants:
            extra.append(f"octants>={s.octants}")
        if s.unvote:
            extra.append("unvote")
        if s.recenter:
            extra.append("recenter")
        if s.rank == "fit" or s.recenter:
            extra.append(f"fit {s.fit_passes}/{s.fit_gather}/{s.fit_width}")
        if s.report_threshold:
            extra.append(f"report {s.report_threshold}")
            extra.append(f"share {s.share_width} {s.compete}")
        return (f"peak {s.peak_threshold:2d} ring {s.ring_threshold:2d} strip {s.strip_width:2d} "
                f"{' '.join(extra):18s} efficiency {100 * self.efficiency:6.2f} % "
                f"({self.found}/{self.eligible})  fakes/event {self.fake_rate:.4f} ({self.fakes})")

    def quality_line(self):
        parts = []
        for label, values in (("matched", self.matched_quality), ("fake", self.fake_quality)):
            if values:
                parts.append(f"{label} rings median {rank(values, 50)}, 90th percentile {rank(values, 90)} "
                             f"({len(values)})")
            else:
                parts.append(f"{label} rings none")
        return "quality in 1/256 cell: " + "; ".join(parts)


def rank(values, percent):
    """Nearest-rank percentile."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(percent / 100 * len(ordered)) - 1)]


def eligible(event, ring):
    if len(ring.hits) < MIN_HITS:
        return False
    return all(np.hypot(ring.x - other.x, ring.y - other.y) >= MIN_SEPARATION
               for other in event.rings if other is not ring)


def match(event, rings):
    """Pairs (true index, found index), closest centers first, each ring used once."""
    pairs = []
    for t, truth in enumerate(event.rings):
        for f, found in enumerate(rings):
            distance = np.hypot(found.x16 / 16 - truth.x, found.y16 / 16 - truth.y)
            if distance <= CENTER_TOLERANCE and abs(found.r16 / 16 - truth.radius) <= RADIUS_TOLERANCE:
                pairs.append((distance, t, f))
    used_true, used_found, result = set(), set(), []
    for _, t, f in sorted(pairs):
        if t not in used_true and f not in used_found:
            used_true.add(t)
            used_found.add(f)
            result.append((t, f))
    return result


def prepare(events, settings, floor):
    """Vote and scan once per event at the lowest peak threshold of a study."""
    prepared = []
    for event in events:
        hits = event.hits[:tile.MAX_HITS]
        counts = tile.vote(hits, settings.radii)
        prepared.append((hits, tile.scan(counts, settings.radii, floor)))
    return prepared


def evaluate(events, prepared, settings):
    eligible_count = found = fakes = 0
    misses, fake_list = [], []
    matched_quality, fake_quality = [], []
    for index, (event, (hits, candidates)) in enumerate(zip(events, prepared)):
        if settings.unvote:
            rings, _ = tile.find_rings(hits, settings)
        else:
            kept = [c for c in candidates if c.count >= settings.peak_threshold]
            rings = tile.arbitrate(kept, hits, settings)
        pairs = match(event, rings)
        matched_true = {t for t, _ in pairs}
        matched_found = {f for _, f in pairs}
        for t, truth in enumerate(event.rings):
            if eligible(event, truth):
                eligible_count += 1
                if t in matched_true:
                    found += 1
                else:
                    misses.append((index, truth, rings))
        for f, ring in enumerate(rings):
            if f in matched_found:
                matched_quality.append(ring.quality)
            else:
                fakes += 1
                fake_list.append((index, ring, event))
                fake_quality.append(ring.quality)
    return Result(settings, len(events), eligible_count, found, fakes, misses, fake_list, matched_quality,
                  fake_quality)


def describe_miss(events, miss):
    index, truth, rings = miss
    event = events[index]
    found = ", ".join(f"({r.x16 / 16:.2f}, {r.y16 / 16:.2f}, r {r.r16 / 16:.2f}, n {r.count})" for r in rings) or "none"
    nearest = min((np.hypot(truth.x - o.x, truth.y - o.y) for o in event.rings if o is not truth), default=float("inf"))
    return (f"miss event {index:5d}: ring ({truth.x:5.2f}, {truth.y:5.2f}) r {truth.radius:5.2f} "
            f"hits {len(truth.hits):2d}, event hits {len(event.hits):3d} rings {len(event.rings)}, "
            f"nearest center {nearest:5.1f}; found {found}")


def describe_fake(fake):
    index, ring, event = fake
    truths = ", ".join(f"({t.x:.1f}, {t.y:.1f}, r {t.radius:.1f}, {len(t.hits)})" for t in event.rings)
    return (f"fake event {index:5d}: ({ring.x16 / 16:.2f}, {ring.y16 / 16:.2f}) r {ring.r16 / 16:.2f} "
            f"n {ring.count} plane {ring.plane}; true rings {truths}")


def grid(base, peaks, rings, strips, reports=(0,), **options):
    for peak in peaks:
        for ring in rings:
            for strip in strips:
                for report in reports:
                    yield base.with_(peak_threshold=peak, ring_threshold=ring, strip_width=strip,
                                     report_threshold=report, **options)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--events", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1000)
    parser.add_argument("--peak", type=int, nargs="+", default=[Settings().peak_threshold])
    parser.add_argument("--ring", type=int, nargs="+", default=[Settings().ring_threshold])
    parser.add_argument("--strip", type=int, nargs="+", default=[Settings().strip_width])
    parser.add_argument("--rank", default=Settings().rank, choices=["pattern", "band", "fit"])
    parser.add_argument("--rank-width", type=int, default=Settings().rank_width)
    parser.add_argument("--octants", type=int, default=0)
    parser.add_argument("--unvote", action="store_true")
    parser.add_argument("--recenter", action="store_true", help="fit the taken ring to its live hits")
    parser.add_argument("--fit-passes", type=int, default=Settings().fit_passes)
    parser.add_argument("--fit-gather", type=int, default=Settings().fit_gather)
    parser.add_argument("--fit-width", type=int, default=Settings().fit_width)
    parser.add_argument("--report", type=int, nargs="+", default=[Settings().report_threshold],
                        help="report threshold after the hits are shared out, 0 for none")
    parser.add_argument("--share-width", type=int, default=Settings().share_width)
    parser.add_argument("--compete", default=Settings().compete,
                        help="error of the hit sharing: scaled, raw, or nested band widths such as 4,8,12")
    parser.add_argument("--quiet", action="store_true", help="print no misses or fakes")
    args = parser.parse_args(argv)

    compete = args.compete if args.compete in ("scaled", "raw") else tuple(int(w) for w in args.compete.split(","))
    started = time.time()
    events = generator.generate(args.events, args.seed)
    print(f"generator: {args.events} events, seed {args.seed}, "
          + ", ".join(f"{k} {v:.2f}" for k, v in generator.summary(events).items()))
    options = dict(rank=args.rank, rank_width=args.rank_width, octants=args.octants, unvote=args.unvote,
                   recenter=args.recenter, share_width=args.share_width, compete=compete, fit_passes=args.fit_passes, fit_gather=args.fit_gather, fit_width=args.fit_width)
    prepared = prepare(events, Settings(), min(args.peak))
    results = []
    for settings in grid(Settings(), args.peak, args.ring, args.strip, args.report, **options):
        result = evaluate(events, prepared, settings)
        results.append(result)
        print(result.line(), flush=True)
        print(result.quality_line(), flush=True)

    if len(results) == 1 and not args.quiet:
        result = results[0]
        for miss in result.misses:
            print(describe_miss(events, miss))
        for fake in result.fake_list:
            print(describe_fake(fake))
    print(f"elapsed {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
