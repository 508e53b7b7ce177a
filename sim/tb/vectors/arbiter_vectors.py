"""Stimulus and expected result words for the ring arbiter testbench.

Events come from the project's generator, their candidates from the model's scan, and
the expected words from the model's arbiter. The stress and zero sets add random
candidate lists (up to 64, with equal counts), empty events and full events.
"""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import generator, linkcode, tile  # noqa: E402

GRID = tile.GRID
STRESS_RADII = (4, 7, 10, 13, 17, 21, 26, 31)


def descriptor(number, missing, truncation, overflow, resync, hit_count):
    return (number << 48 | missing << 40 | truncation << 39 | overflow << 38 | resync << 37
            | hit_count << 24)


def random_candidates(rng, radii, count, hits):
    cells = set()
    result = []
    while len(result) < count:
        p = int(rng.integers(0, 8))
        if hits and rng.random() < 0.5:
            # a center at pattern distance from some hit, so recounts are not all zero
            hx, hy = hits[int(rng.integers(0, len(hits)))]
            angle = rng.uniform(0, 2 * np.pi)
            x = int(np.clip(round(hx + radii[p] * np.cos(angle)), 0, GRID - 1))
            y = int(np.clip(round(hy + radii[p] * np.sin(angle)), 0, GRID - 1))
        else:
            x, y = (int(v) for v in rng.integers(0, GRID, 2))
        if (p, y, x) in cells:
            continue
        cells.add((p, y, x))
        level = int(rng.integers(0, 12)) if rng.random() < 0.7 else int(rng.integers(0, 256))
        x16 = int(np.clip(16 * x + rng.integers(-16, 17), 0, 1023))
        y16 = int(np.clip(16 * y + rng.integers(-16, 17), 0, 1023))
        r16 = int(np.clip(16 * radii[p] + rng.integers(-24, 25), 0, 1023))
        result.append(tile.Candidate(p, x, y, level, x16, y16, r16))
    return result


def model_event(rng, settings, number):
    event = generator.generate_event(rng)
    hits = event.hits[:tile.MAX_HITS]
    truncation = int(len(event.hits) > tile.MAX_HITS)
    counts = tile.vote(hits, settings.radii)
    candidates = tile.scan(counts, settings.radii, settings.peak_threshold)
    flags = dict(missing=0, truncation=truncation, overflow=0, resync=0)
    return number, hits, candidates, flags


def stress_event(rng, settings, number):
    kind = rng.random()
    if kind < 0.1:
        hits = []
    elif kind < 0.25:
        hits = [tuple(int(v) for v in rng.integers(0, GRID, 2)) for _ in range(tile.MAX_HITS)]
    else:
        hits = generator.generate_event(rng).hits[:tile.MAX_HITS]
        hits += [tuple(int(v) for v in rng.integers(0, GRID, 2))
                 for _ in range(int(rng.integers(0, 40)))]
        hits = hits[:tile.MAX_HITS]
    kind = rng.random()
    if kind < 0.1:
        count = 0
    elif kind < 0.3:
        count = int(rng.integers(33, 65))
    elif kind < 0.4:
        count = int(rng.choice([31, 32, 33, 64]))
    else:
        count = int(rng.integers(1, 33))
    candidates = random_candidates(rng, settings.radii, count, hits)
    flags = dict(missing=int(rng.integers(0, 256)) if rng.random() < 0.2 else 0,
                 truncation=int(rng.random() < 0.1), overflow=int(rng.random() < 0.1),
                 resync=int(rng.random() < 0.1))
    return number, hits, candidates, flags


def budget_events(settings):
    """A typical event (3 rings, 16 candidates, 32 hits) and the worst case (8 rings,
    32 candidates, 128 hits), searched over generator seeds."""
    events = []
    for seed in range(2000):
        rng = np.random.default_rng(seed)
        rings = []
        for _ in range(3):
            x, y = rng.uniform(12, 52, 2)
            rings.append(generator.make_ring(rng, generator.FROZEN, x, y, rng.uniform(8, 15), 10))
        hits = list(dict.fromkeys(h for ring in rings for h in ring.hits))
        hits += [tuple(int(v) for v in rng.integers(0, GRID, 2)) for _ in range(32)]
        hits = list(dict.fromkeys(hits))[:32]
        candidates = tile.strongest(tile.scan(tile.vote(hits, settings.radii), settings.radii,
                                              settings.peak_threshold), 16)
        if len(hits) == 32 and len(candidates) == 16 and len(tile.arbitrate(candidates, hits, settings)) == 3:
            events.append((1, hits, candidates, dict(missing=0, truncation=0, overflow=0, resync=0)))
            break
    for seed in range(2000):
        rng = np.random.default_rng(seed)
        rings = []
        for _ in range(8):
            x, y = rng.uniform(8, 56, 2)
            rings.append(generator.make_ring(rng, generator.FROZEN, x, y, rng.uniform(8, 15), 20))
        hits = list(dict.fromkeys(h for ring in rings for h in ring.hits))
        hits += [tuple(int(v) for v in rng.integers(0, GRID, 2)) for _ in range(128)]
        hits = list(dict.fromkeys(hits))[:128]
        candidates = tile.strongest(tile.scan(tile.vote(hits, settings.radii), settings.radii,
                                              settings.peak_threshold), 32)
        if len(candidates) == 32 and len(tile.arbitrate(candidates, hits, settings)) == 8:
            events.append((2, hits, candidates, dict(missing=0, truncation=0, overflow=0, resync=0)))
            break
    if len(events) != 2:
        raise SystemExit("no budget events found")
    return events


def write(out, settings, late_limit, events, rng):
    out.mkdir(parents=True, exist_ok=True)
    hit_lines, event_lines, candidate_lines, expected_lines = [], [], [], []
    for number, hits, candidates, flags in events:
        if hits:
            for i, (x, y) in enumerate(hits):
                hit_lines.append(f"{(int(i == len(hits) - 1) << 13) | y << 6 | x:04x}")
        else:
            hit_lines.append(f"{3 << 12:04x}")
        event_lines.append(f"{descriptor(number, hit_count=len(hits), **flags):016x}")
        order = list(candidates)
        rng.shuffle(order)
        if order:
            for i, c in enumerate(order):
                candidate_lines.append(f"{c.beat(last=i == len(order) - 1):015x}")
        else:
            candidate_lines.append(f"{3 << 55:015x}")
        rings = tile.arbitrate(candidates, hits, settings)
        header = linkcode.header_word(number, len(rings), 0, flags["truncation"], flags["overflow"],
                                      flags["resync"], flags["missing"], 0)
        words = [header] + [ring.word() for ring in rings]
        for i, word in enumerate(words):
            expected_lines.append(f"{int(i == len(words) - 1) << 64 | word:017x}")
    radius = sum(r << 5 * p for p, r in enumerate(settings.radii))
    lines = [settings.ring_threshold, settings.strip_width, f"{radius:010x}", late_limit]
    rule = [settings.rank_width, settings.share_width, settings.report_threshold]
    # the ring rule follows the radii of a switch that no event reaches
    if rule != [tile.Settings().rank_width, tile.Settings().share_width, tile.Settings().report_threshold]:
        lines += [f"{radius:010x}", len(events)] + rule
    (out / "settings.txt").write_text("".join(f"{line:x}\n" if isinstance(line, int) else f"{line}\n"
                                              for line in lines))
    (out / "sizes.txt").write_text(
        f"{len(event_lines)} {len(hit_lines)} {len(candidate_lines)} {len(expected_lines)}\n")
    for name, lines in (("hits", hit_lines), ("events", event_lines),
                        ("candidates", candidate_lines), ("expected", expected_lines)):
        (out / f"{name}.txt").write_text("\n".join(lines) + "\n")
    ring_counts = [0] * 9
    for number, hits, candidates, flags in events:
        ring_counts[len(tile.arbitrate(candidates, hits, settings))] += 1
    return ring_counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("set", choices=["model", "stress", "zero", "budget"])
    parser.add_argument("out", type=Path)
    parser.add_argument("--events", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    rng = np.random.default_rng(args.seed)
    base = tile.Settings()
    if args.set == "model":
        settings, late_limit = base, base.late_limit
        events = [model_event(rng, settings, (n * 7 + 100) % 65536) for n in range(args.events)]
    elif args.set == "stress":
        settings, late_limit = base.with_(ring_threshold=2, strip_width=63, radii=STRESS_RADII), 8000
        events = [stress_event(rng, settings, (65500 + n) % 65536) for n in range(args.events)]
    elif args.set == "zero":
        settings, late_limit = base.with_(ring_threshold=0, strip_width=0), 0
        events = [stress_event(rng, settings, n) for n in range(args.events)]
    else:
        settings, late_limit = base, base.late_limit
        events = budget_events(settings)
    ring_counts = write(args.out, settings, late_limit, events, rng)
    print(f"{args.set}: {len(events)} events, ring counts {ring_counts}")


if __name__ == "__main__":
    main()
