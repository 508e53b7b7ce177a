import argparse
import sys
import time
from collections import deque
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import cases, generator, patterns, tile

CORE_MHZ = 75.0
CHAR_CYCLES = CORE_MHZ / 24.0
EVENTS = Path(__file__).resolve().parents[1] / "tests" / "cases" / "peak_scan" / "events.txt"


@dataclass(frozen=True)
class Stages:
    vote_cycles: int = max(patterns.vote_cycles(r) for r in patterns.DEFAULT_RADII)
    vote_drain: int = 12
    scan_cycles: int = 256
    scan_latency: int = 12
    arbiter_fixed: int = 48
    arbiter_hits_per_cycle: int = 16
    receiver_latency: int = 24
    # a builder with no active link adopts the first event one time-out after its first frame
    event_timeout: int = tile.Settings().event_timeout
    # from the last result word to the trailer end, beside the character slots of the frame
    output_fixed: int = 3
    # quality word: the sum write at the end of the sharing holds the loop, the divider
    # holds only the ring words, from the arbiter testbench (see quality_cycles)
    quality_loop: float = 1.4
    quality_fixed: float = 2.2
    quality_per_ring: float = 10.1
    link_fifo_words: int = 512
    plane_fifo_hits: int = 64
    hit_store: int = 512
    frame_overhead: int = 8
    frame_gap: int = 2
    # characters of a frame after its last hit word: end marker, end-of-event word, CRC
    frame_tail: int = 7
    late_limit_us: int = 100
    late_margin_us: int = 2


# columns of an event row
KEPT, CANDIDATES, RINGS, TAKEN = 0, 1, 2, 3
LINK = slice(4, 12)
PACED, TOKENS, SENT, INTAKE = 12, 13, 14, 15


def intake_cycles(candidates):
    """Cycles the arbiter takes to accept the beats of one event in the order the peak
    finder sends them (plane by plane, strongest first), from arbiter_candidates: 3 for a
    kept beat, 1 for a dropped one, and 33 more to find the weakest after a replacement
    in a full list, plus the last beat."""
    kept = []
    cycles = 2
    for c in candidates:
        key = (c.count, -c.plane, -c.y, -c.x)
        if len(kept) < tile.MAX_CANDIDATES:
            kept.append(key)
            cycles += 3
        elif key > min(kept):
            kept.remove(min(kept))
            kept.append(key)
            cycles += 3 + 33
        else:
            cycles += 1
    return cycles


def event_row(hits, settings=tile.Settings()):
    """Sizes and stage counts of one event from the model."""
    links = np.zeros(8, dtype=np.int64)
    for x, y in hits:
        links[patterns.cell_to_channel(x, y)[0]] += 1
    hits = hits[:tile.MAX_HITS]
    counts = tile.vote(hits, settings.radii)
    candidates = tile.scan(counts, settings.radii, settings.peak_threshold)
    trace = []
    rings = tile.arbitrate(candidates, hits, settings, trace)
    taken = sum(1 for best in trace if best is not None and best[0] >= settings.ring_threshold)
    walk = walk_counts(counts, settings.peak_threshold)
    return [len(hits), min(len(candidates), tile.MAX_CANDIDATES), len(rings), taken, *links.tolist(),
            walk.paced, walk.tokens, len(candidates), intake_cycles(candidates)]


def sample_events(count, seed, settings=tile.Settings()):
    """Per-event rows of count events of the frozen generator."""
    return np.array([event_row(event.hits, settings) for event in generator.generate(count, seed)],
                    dtype=np.int64)


def arbiter_cycles(stages, hits, candidates, rings):
    passes = rings + (1 if rings < tile.MAX_RINGS else 0)
    per_candidate = max(1, -(-hits // stages.arbiter_hits_per_cycle))
    work = 0
    pool = candidates
    for _ in range(passes):
        work += pool * per_candidate
        pool = max(pool - 1, 0)
    return stages.arbiter_fixed + work


@dataclass(frozen=True)
class Walk:
    tokens: int
    tiles: int
    rows: int
    candidates: int
    paced: int


# peak finder walk, calibrated on sim/tb/peak_scan_tb.sv with sim/tb/peak_scan_timing.py
WALK_FIRST = 22
WALK_TILE = 2
WALK_DRAIN = 37
WALK_EMPTY = 16
SCAN_FREEZE = 264
SCAN_FREEZE_START = 5

# builder takes after an adoption, per frame beside one cycle per hit
ADOPT_TAKE = 4


def walk_counts(counts, threshold):
    """What the peak finder's walk visits: the hot cell-planes that no neighbour in the
    same 4 x 4 tile (left, right, above, below) or the same cell of plane p - 1 or p + 1
    beats, the tiles and tile rows that hold them, and the candidates it sends."""
    counts = np.asarray(counts)
    beaten = np.zeros(counts.shape, dtype=bool)
    for axis, period in ((2, 4), (1, 4), (0, 0)):
        low = [slice(None)] * 3
        high = [slice(None)] * 3
        low[axis] = slice(0, -1)
        high[axis] = slice(1, None)
        low, high = tuple(low), tuple(high)
        above = counts[high] > counts[low]
        if period:
            shape = [1, 1, 1]
            shape[axis] = counts.shape[axis] - 1
            inside = ((np.arange(counts.shape[axis] - 1) % period) != period - 1).reshape(shape)
        else:
            inside = True
        beaten[low] |= above & inside
        beaten[high] |= ~above & inside
    flags = (counts >= threshold) & ~beaten
    per_tile = flags.reshape(counts.shape[0], 16, 4, 16, 4).sum(axis=(0, 2, 4))
    tiles = per_tile > 0
    maxima = tile.local_maxima(counts, threshold).reshape(counts.shape[0], -1).sum(axis=1)
    return Walk(int(flags.sum()), int(tiles.sum()), int(tiles.any(axis=1).sum()),
                int(np.minimum(maxima, tile.PLANE_CANDIDATES).sum()),
                int(np.maximum(per_tile[tiles], WALK_TILE).sum()))


def walk_issue(paced, tokens, freeze=None):
    """Cycles from the end of the scan to the last window read of the walk, and how long
    it held. freeze is the cycle, counted from the end of the scan, at which the scan of
    the next event starts writing the snapshot."""
    if tokens == 0:
        return WALK_EMPTY - 4, 0
    issue = WALK_FIRST + paced
    held = 0
    if freeze is not None and freeze < issue:
        held = max(0, freeze + SCAN_FREEZE - max(freeze, WALK_FIRST))
    return issue + held, held


def walk_cycles(walk, scan_after=None):
    """Cycles from the end of the scan to the last candidate beat, output always ready:
    one cycle per flagged cell-plane, at least WALK_TILE per tile, then the refinement
    and list pipeline and one cycle per candidate. With scan_after, the scan of the next
    event is requested that many cycles after the end of this one, and the walk holds
    while that scan writes the snapshot."""
    if walk.tokens == 0:
        return WALK_EMPTY
    freeze = None if scan_after is None else scan_after + SCAN_FREEZE_START
    issue, _ = walk_issue(walk.paced, walk.tokens, freeze)
    return issue + WALK_DRAIN + walk.candidates + 1


def arbiter_cycles_measured(hits, candidates, taken):
    """Least-squares fit of the arbiter testbench's cycles from the last candidate to the
    last result word (1,500 events, rms error 9 cycles): 4 per candidate to load its rank
    band, one per row of every candidate recounted in a pass, 24.5 per pass and 3.75 per
    row of every taken ring for its setup and the sharing of its hits."""
    if candidates == 0:
        return 5
    rows = max(1, -(-hits // 16))
    passes = taken + (1 if taken < tile.MAX_RINGS else 0)
    recount = 0
    pool = candidates
    for _ in range(passes):
        recount += rows * pool
        pool = max(pool - 1, 0)
    return 12 + 4 * candidates + recount + 24.5 * passes + 3.75 * rows * taken


ARBITER = arbiter_cycles_measured


def quality_cycles(stages, rings):
    """Cycles that the quality divider adds to the last result word of an event beyond the
    arbiter's loop. The divider takes 13 cycles per reported ring from the report of the
    first, beside the report and the header; the figures are a least-squares fit of the
    arbiter testbench (1,500 events, rms error 1.2 cycles)."""
    return stages.quality_fixed + stages.quality_per_ring * rings if rings else 0.0


def output_cycles(rings):
    return (1 + 2 * (rings + 2) + 1 + 2) * CHAR_CYCLES


STAGE_TIMES = ("stamp", "close", "vote_start", "vote_end", "scan_start", "scan_end", "walk_start",
               "send_end", "arbiter_start", "arbiter_end", "result_end", "output_start", "done")


def simulate(arrivals, rows, stages=Stages(), adopt=False):
    """Event-level pipeline in core cycles: link frames, builder close, vote and scan on
    the banks, the walk on one of two snapshot halves, the arbiter's candidate intake and
    work, the output frame. The scan of event i starts when its vote has ended and the
    walk of event i - 2 has made its last read; the walk of event i starts when its scan
    has ended and the candidates of event i - 1 have been taken, and holds while the
    scan of event i + 1 writes. With adopt, the first event meets a builder with no active
    link, which takes no frame until one time-out after the first frame reaches it."""
    n = len(arrivals)
    times = {name: np.empty(n) for name in STAGE_TIMES}
    latency = np.empty(n)
    from_event = np.empty(n)
    flagged = np.zeros(n, dtype=bool)
    walk_time = np.empty(n)
    walk_held = np.zeros(n)
    link_free = np.zeros(8)
    link_words = [deque() for _ in range(8)]
    link_occupancy = np.zeros(8, dtype=np.int64)
    link_peak = np.zeros(8, dtype=np.int64)
    store = deque()
    store_words = 0
    store_peak = 0
    dropped = 0
    bank_busy = 0.0
    late_cycles = (stages.late_limit_us - stages.late_margin_us) * CORE_MHZ

    scan_end_previous = 0.0
    release = 0.0
    send_end = 0.0
    arbiter_ends = [0.0, 0.0]
    result_end = 0.0
    output_end = 0.0
    stamps = np.empty(n)
    scan_ends = np.empty(n)

    def finish(j, freeze_at):
        nonlocal send_end, output_end, release, result_end
        row = rows[j]
        start = max(scan_ends[j], send_end)
        times["walk_start"][j] = start
        freeze = None if freeze_at is None else freeze_at - start
        issue, held = walk_issue(row[PACED], row[TOKENS], freeze)
        release = start + issue
        ready = start + issue + (WALK_DRAIN if row[TOKENS] else 3)
        send_start = max(ready, arbiter_ends[0])
        send_end = send_start + max(row[SENT] + 1, row[INTAKE])
        walk_time[j] = send_end - scan_ends[j]
        walk_held[j] = held
        arbiter_start = max(send_end, arbiter_ends[1])
        arbiter_end = arbiter_start + ARBITER(row[KEPT], row[CANDIDATES], row[TAKEN])
        if row[TAKEN]:
            # the report starts only when the ring words of the event before have left
            arbiter_end = max(arbiter_end + stages.quality_loop,
                              result_end + 2 * row[TAKEN] + row[RINGS] + 3)
        arbiter_ends[:] = [arbiter_ends[1], arbiter_end]
        result_end = arbiter_end + quality_cycles(stages, row[RINGS])
        output_start = max(result_end, output_end)
        output_end = output_start + output_cycles(row[RINGS])
        done = output_end + stages.output_fixed
        times["send_end"][j] = send_end
        times["arbiter_start"][j] = arbiter_start
        times["arbiter_end"][j] = arbiter_end
        times["result_end"][j] = result_end
        times["output_start"][j] = output_start
        times["done"][j] = done
        latency[j] = done - stamps[j]
        from_event[j] = done - arrivals[j]
        # the output link flags from the age of the stamp when it loads the header
        flagged[j] = output_start - stamps[j] >= late_cycles
        store.append((arbiter_end, row[KEPT]))

    for i in range(n):
        t = arrivals[i]
        row = rows[i]
        kept = row[KEPT]
        per_link = row[LINK]

        # link frames; the stamp is the latest last hit word, or end-of-event word
        frame_end = np.maximum(t, link_free) + (stages.frame_overhead + 4 * per_link) * CHAR_CYCLES
        link_free = frame_end + stages.frame_gap * CHAR_CYCLES
        tail = np.where(per_link > 0, stages.frame_tail, 2)
        stamps[i] = (frame_end - tail * CHAR_CYCLES).max()
        taken = frame_end + stages.receiver_latency
        close = taken.max()

        # adoption window; the takes then run at a hit a cycle, far ahead of the vote
        if adopt and i == 0:
            window_end = taken.min() + stages.event_timeout
            taken = np.maximum(taken, window_end)
            close = max(close, window_end + kept + ADOPT_TAKE * len(per_link))

        # The planes vote the hits of each frame as it is taken, so the vote can run dry
        # before the last frame and ends no earlier than each frame plus the hits after it.
        order = np.argsort(taken, kind="stable")
        later_hits = np.minimum(np.cumsum(per_link[order][::-1])[::-1], kept)
        with_hits = per_link[order] > 0
        first_taken = taken[order][with_hits].min() if with_hits.any() else close

        # vote and scan share the banks; two snapshot halves
        vote_start = max(first_taken, scan_end_previous)
        vote_end = vote_start + kept * stages.vote_cycles
        if with_hits.any():
            vote_end = max(vote_end, (taken[order] + later_hits * stages.vote_cycles)[with_hits].max())
        vote_end += stages.vote_drain
        scan_start = max(vote_end, release)
        scan_ends[i] = scan_start + stages.scan_cycles + stages.scan_latency
        scan_end_previous = scan_ends[i]
        bank_busy += scan_ends[i] - vote_start
        for name, value in (("stamp", stamps[i]), ("close", close), ("vote_start", vote_start),
                            ("vote_end", vote_end), ("scan_start", scan_start), ("scan_end", scan_ends[i])):
            times[name][i] = value

        # the walk before this one ends, knowing when this scan writes
        if i >= 1:
            finish(i - 1, scan_start + SCAN_FREEZE_START - 1)

        # link fifo: an event's words leave as the builder streams them, which ends when
        # the last hits fit in the plane fifos
        leave = max(close, vote_end - min(kept, stages.plane_fifo_hits) * stages.vote_cycles)
        for k in range(8):
            words = link_words[k]
            while words and words[0][0] <= frame_end[k]:
                link_occupancy[k] -= words.popleft()[1]
            link_occupancy[k] += per_link[k] + 1
            if link_occupancy[k] > stages.link_fifo_words:
                dropped += 1
            link_peak[k] = max(link_peak[k], link_occupancy[k])
            words.append((leave, per_link[k] + 1))

        # arbiter hit store holds an event from its first vote until the arbiter ends
        while store and store[0][0] <= vote_start:
            store_words -= store.popleft()[1]
        store_words += kept
        store_peak = max(store_peak, store_words)

    finish(n - 1, None)
    span = max(arrivals[-1] - arrivals[0], 1.0)
    return {
        "latency": latency,
        "from_event": from_event,
        "flagged": flagged,
        "walk": walk_time,
        "held": walk_held,
        "bank_occupancy": bank_busy / span,
        "link_peak": int(link_peak.max()),
        "store_peak": int(store_peak),
        "dropped": dropped,
        "times": times,
    }


def read_events(path=EVENTS):
    events = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, *pairs = line.split()
        events[name] = [tuple(int(v) for v in pair.split(",")) for pair in pairs]
    return events


def bursts(settings=tile.Settings()):
    """Four back-to-back events of 64 hits and four rings, by name, and whether they open
    the run: the same event four times, or four different ones, with the boards of the
    default channel map, the first with all hits on one board, and the events of the
    top-level case back_to_back, which opens the run in the testbench."""
    events = read_events()
    rows = {name: event_row(hits, settings) for name, hits in events.items() if "_64" in name}
    listed = [("four overlapping rings, four times", [rows["overlap_64"]] * 4, False)]
    one_board = list(rows["overlap_64"])
    one_board[LINK] = [64, 0, 0, 0, 0, 0, 0, 0]
    listed.append(("four overlapping rings, four times, all on one board", [one_board] * 4, False))
    listed.append(("rings 4 to 5 cells apart, four events", [rows["near_64_%d" % k] for k in range(4)], False))
    listed.append(("rings 4 to 5 cells apart, four more", [rows["near_64_%d" % k] for k in range(4, 8)], False))
    listed.append(("four rings anywhere, four events", [rows["rings_64_%d" % k] for k in range(4)], False))
    top_level = [event_row(event.hits, settings) for event in cases.back_to_back_events()]
    listed.append(("back_to_back, builder running", top_level, False))
    listed.append(("back_to_back, opening the run", top_level, True))
    return listed


def us(cycles):
    return cycles / CORE_MHZ


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--events", type=int, default=1_000_000)
    parser.add_argument("--rate", type=float, default=40e3)
    parser.add_argument("--seed", type=int, default=2000)
    parser.add_argument("--sample", type=int, default=4000, help="model events whose sizes are resampled")
    parser.add_argument("--peak-threshold", type=int, default=tile.Settings().peak_threshold)
    args = parser.parse_args(argv)

    started = time.time()
    settings = tile.Settings().with_(peak_threshold=args.peak_threshold)
    stages = Stages()
    rows = sample_events(args.sample, args.seed, settings)
    walks = np.array([walk_cycles(Walk(r[TOKENS], 0, 0, r[SENT], r[PACED])) for r in rows])
    print(f"model sample: {args.sample} events (seed {args.seed}, peak threshold {args.peak_threshold}), "
          f"mean kept hits {rows[:, KEPT].mean():.2f}, candidates sent {rows[:, SENT].mean():.2f}, "
          f"kept {rows[:, CANDIDATES].mean():.2f}, rings {rows[:, RINGS].mean():.2f}, "
          f"busiest link {rows[:, LINK].max(axis=1).mean():.2f} hits")
    print(f"walk alone: mean {walks.mean():.0f}, 99.9th percentile {np.percentile(walks, 99.9):.0f}, "
          f"max {walks.max()} cycles; flagged cell-planes mean {rows[:, TOKENS].mean():.1f}; "
          f"candidate intake mean {rows[:, INTAKE].mean():.0f}, max {rows[:, INTAKE].max()} cycles")
    print(f"arbiter cycle function: {ARBITER.__name__}; quality {stages.quality_loop} cycles on the loop "
          f"per event with a ring taken, {stages.quality_fixed} + {stages.quality_per_ring} per reported ring "
          f"beside it")

    rng = np.random.default_rng(args.seed + 1)
    arrivals = np.cumsum(rng.exponential(CORE_MHZ * 1e6 / args.rate, args.events))
    chosen = rows[rng.integers(0, len(rows), args.events)]
    result = simulate(arrivals, chosen, stages)
    latency = result["latency"]
    limit = stages.late_limit_us * CORE_MHZ
    late = latency > limit
    flagged = result["flagged"]
    held = result["held"] > 0
    print(f"events {args.events} at {args.rate / 1e3:.0f} kHz, seed {args.seed + 1}")
    print(f"bank occupancy {100 * result['bank_occupancy']:.1f} %")
    print(f"latency from the last hit word: mean {us(latency.mean()):.2f} us, 99.9th percentile "
          f"{us(np.percentile(latency, 99.9)):.2f} us, max {us(latency.max()):.2f} us")
    print(f"latency from the event time: mean {us(result['from_event'].mean()):.2f} us, 99.9th percentile "
          f"{us(np.percentile(result['from_event'], 99.9)):.2f} us, max {us(result['from_event'].max()):.2f} us")
    print(f"results past 100 us: {np.count_nonzero(late)} ({np.count_nonzero(late) / args.events:.2e}), "
          f"flagged late {np.count_nonzero(flagged)}, late and not flagged {np.count_nonzero(late & ~flagged)}")
    print(f"walk from the end of the scan to the last beat taken: mean {result['walk'].mean():.0f}, "
          f"99.9th percentile {np.percentile(result['walk'], 99.9):.0f} cycles; held by a scan "
          f"{np.count_nonzero(held)} walks, mean {result['held'][held].mean() if held.any() else 0:.0f} cycles")
    print(f"worst link fifo {result['link_peak']} of 512 words, worst hit store {result['store_peak']} of "
          f"512 hits, dropped {result['dropped']}")

    for label, burst, adopt in bursts(settings):
        out = simulate(np.zeros(4), np.array(burst, dtype=np.int64), stages, adopt)
        print(f"burst, {label}: results after " + ", ".join(f"{us(v):.1f}" for v in out["latency"])
              + " us from the last hit word (" + ", ".join(f"{us(v):.1f}" for v in out["from_event"])
              + f" from the event), walks " + ", ".join(f"{v:.0f}" for v in out["walk"])
              + f" cycles, dropped {out['dropped']}")
    print(f"elapsed {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
