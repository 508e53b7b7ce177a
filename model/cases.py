import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import generator, linkcode, patterns
from model.tile import LINKS, Frame, Settings, Tile, find_rings

CHARS_PER_US = 24
LEAD_IDLES = 1200
TAIL_IDLES = 2400
FRAME_GAP = 2

REG_PEAK_THRESHOLD = 0x10
REG_RING_THRESHOLD = 0x11
REG_STRIP_WIDTH = 0x12
REG_EVENT_TIMEOUT = 0x13
REG_LOSS_LIMIT = 0x14
REG_LATE_LIMIT = 0x15
REG_HIT_WINDOW = 0x16
REG_RANK_BAND = 0x19
REG_SHARE_BAND = 0x1A
REG_REPORT_THRESHOLD = 0x1B
REG_RADIUS = 0x20
REG_VOTE_CYCLES = 0x28
REG_MAP = 0x1000
REG_PATTERN = 0x2000

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


@dataclass
class LinkFrame:
    hit_words: list
    offset: int = 0
    fault: str = ""


@dataclass
class CaseEvent:
    number: int
    slot: int
    links: list
    compare: str = "full"
    order: list = None


@dataclass
class Case:
    name: str
    text: str
    events: list = field(default_factory=list)
    config: list = field(default_factory=list)
    options: list = field(default_factory=list)
    settings: object = None
    channel_map: list = None


def board_words(hits, times):
    """Hit words of each board for cells placed by the default map."""
    boards = [[] for _ in range(LINKS)]
    for (x, y), time in zip(hits, times):
        board, channel = patterns.cell_to_channel(x, y)
        boards[board].append(linkcode.hit_word(board, channel, time))
    return boards


def plain_event(number, slot, hits, times):
    return CaseEvent(number, slot, [LinkFrame(words) for words in board_words(hits, times)])


# code-group streams

def _has_comma(bits):
    return "0011111" in bits or "1100000" in bits


def bad_code(rd_before, rd_after, previous, following):
    """An invalid code group that leaves the receiver at the transmitter's disparity
    under both the code-group and the sub-block rule, and forms no comma with its
    neighbors, so the error stays inside its frame."""
    for code in range(1024):
        if code in linkcode.DECODE:
            continue
        whole = rd_before if linkcode.disparity(code, 10) == 0 else -rd_before
        if whole != rd_after or linkcode.sub_block_rd(code, rd_before) != rd_after:
            continue
        window = f"{previous:010b}{code:010b}{following:010b}"
        if not _has_comma(window):
            return code
    raise ValueError("no invalid code group fits")


def encode_frame(encoder, number, frame):
    chars = linkcode.frame_characters(number, frame.hit_words)
    if frame.fault == "crc":
        byte, k = chars[-1]
        chars[-1] = (byte ^ 0x01, k)
    if frame.fault == "length":
        # one hit more in the count than sent, under a CRC that matches the bytes sent
        count = len(frame.hit_words)
        payload = [b for b, _ in chars[1:1 + 4 * count]]
        eoe = linkcode.word_bytes(linkcode.end_word(number, count + 1), 4)
        crc = linkcode.word_bytes(linkcode.crc16(payload + eoe), 2)
        chars = chars[:2 + 4 * count] + [(b, False) for b in eoe + crc]
    codes = []
    rds = []
    for byte, k in chars:
        rd_before = encoder.rd
        codes.append(encoder.control(byte) if k else encoder.data(byte))
        rds.append((rd_before, encoder.rd))
    if frame.fault == "code":
        position = 1 + 4 * (len(frame.hit_words) // 2) + 2
        following = codes[position + 1]
        codes[position] = bad_code(*rds[position], codes[position - 1], following)
    return codes


def link_streams(case):
    encoders = [linkcode.Encoder() for _ in range(LINKS)]
    streams = [[] for _ in range(LINKS)]
    for link in range(LINKS):
        stream = streams[link]
        for _ in range(LEAD_IDLES):
            stream.append(encoders[link].control(linkcode.K28_5))
        for event in case.events:
            frame = event.links[link]
            if frame is None or frame.fault == "silent":
                continue
            start = LEAD_IDLES + event.slot + frame.offset
            while len(stream) < start:
                stream.append(encoders[link].control(linkcode.K28_5))
            stream.extend(encode_frame(encoders[link], event.number, frame))
            for _ in range(FRAME_GAP):
                stream.append(encoders[link].control(linkcode.K28_5))
    length = max(len(s) for s in streams) + TAIL_IDLES
    for link in range(LINKS):
        while len(streams[link]) < length:
            streams[link].append(encoders[link].control(linkcode.K28_5))
    return streams


# expected output

def delivered_frames(case):
    """Frames per event as the receivers release them, with the dropped bit."""
    dropped = [False] * LINKS
    result = []
    for event in case.events:
        frames = []
        for link in range(LINKS):
            frame = event.links[link]
            if frame is None or frame.fault == "silent":
                frames.append(None)
            elif frame.fault in ("code", "crc", "length", "overflow"):
                dropped[link] = True
                frames.append(None)
            else:
                frames.append(Frame(frame.hit_words, dropped[link]))
                dropped[link] = False
        result.append(frames)
    return result


def expected_frames(case):
    tile = Tile(case.settings, case.channel_map)
    frames = []
    for event, delivered in zip(case.events, delivered_frames(case)):
        _, rings, words = tile.run_event(event.number, delivered, event.order)
        frames.append((event.number, event.compare, words, rings))
    return frames


def config_lines(case):
    s = case.settings
    writes = [(REG_PEAK_THRESHOLD, s.peak_threshold), (REG_RING_THRESHOLD, s.ring_threshold),
              (REG_STRIP_WIDTH, s.strip_width)]
    if (s.event_timeout, s.loss_limit) != (1875, 4):
        writes += [(REG_EVENT_TIMEOUT, s.event_timeout), (REG_LOSS_LIMIT, s.loss_limit)]
    ring_rule = (s.rank_width, s.share_width, s.report_threshold)
    if not (1 <= s.rank_width <= 63 and 1 <= s.share_width <= 15 and 1 <= s.report_threshold <= 128):
        raise ValueError(f"{case.name}: ring-rule settings {ring_rule} outside the registers' ranges")
    if ring_rule != (Settings().rank_width, Settings().share_width, Settings().report_threshold):
        writes += [(REG_RANK_BAND, s.rank_width), (REG_SHARE_BAND, s.share_width),
                   (REG_REPORT_THRESHOLD, s.report_threshold)]
    writes += case.config
    return [f"{address:08x} {data:08x}" for address, data in writes]


def write_case(case, root=CASES):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "config.txt").write_text("\n".join(config_lines(case)) + "\n")
    for link, stream in enumerate(link_streams(case)):
        (folder / f"link{link}.txt").write_text("".join(f"{code:03x}\n" for code in stream))
    lines = []
    for number, compare, words, _ in expected_frames(case):
        lines.append(f"frame {number:04x} {compare}")
        lines.extend(f"{word:016x}" for word in words)
    (folder / "expected.txt").write_text("\n".join(lines) + "\n")
    text = case.text.strip() + "\n"
    if case.options:
        text += "\n" + "\n".join(case.options) + "\n"
    (folder / "case.txt").write_text(text)


# cases

def us(value):
    return int(round(value * CHARS_PER_US))


def spaced_events(rng, first_number, count, start_us, spacing_us, make):
    events = []
    t = start_us
    for i in range(count):
        generated = make(rng)
        events.append(plain_event(first_number + i, us(t), generated.hits, generated.times))
        t += spacing_us[0] + rng.uniform(0, spacing_us[1] - spacing_us[0])
    return events


def clean_event(rng, ring_count=3):
    parameters = generator.FROZEN
    rings = []
    while len(rings) < ring_count:
        x, y = rng.uniform(16, 48, 2)
        radius = rng.uniform(parameters.radius_low, parameters.radius_high)
        if all(np.hypot(x - r.x, y - r.y) > 10 for r in rings):
            rings.append(generator.make_ring(rng, parameters, x, y, radius, photons=int(1.3 * radius)))
    return generator.assemble(rng, parameters, 0.0, rings, [])


def case_basic(settings):
    rng = np.random.default_rng(101)
    case = Case("basic", """
Five events of two or three well separated rings each with no noise hits, 6 to 9 us
apart, with the default channel map, window and patterns. Every output word is compared.
""", settings=settings)
    case.events = spaced_events(rng, 0x0100, 5, 0.0, (6.0, 9.0), lambda r: clean_event(r, int(r.integers(2, 4))))
    case.options = ["expect_late 0"]
    return case


def filled_event(rng, ring_count, total_hits, margin=12.0, photons=1.3):
    """Rings placed anywhere with noise added to reach an exact hit count."""
    parameters = generator.FROZEN
    while True:
        rings = []
        for _ in range(ring_count):
            x, y = rng.uniform(margin, 64 - margin, 2)
            radius = rng.uniform(parameters.radius_low, parameters.radius_high)
            rings.append(generator.make_ring(rng, parameters, x, y, radius, photons=int(photons * radius)))
        event = generator.assemble(rng, parameters, 0.0, rings, [])
        if len(event.hits) <= total_hits:
            break
    cells = set(event.hits)
    noise = []
    while len(cells) < total_hits:
        cell = tuple(int(v) for v in rng.integers(0, 64, 2))
        if cell not in cells:
            cells.add(cell)
            noise.append(cell)
    return generator.assemble(rng, parameters, 0.0, rings, noise)


def case_overlap_edge(settings):
    rng = np.random.default_rng(202)
    parameters = generator.FROZEN
    layouts = [
        [(30.0, 30.0, 12.3), (36.5, 33.0, 9.6)],
        [(3.0, 40.0, 13.2), (60.5, 10.0, 11.4), (30.0, 61.0, 10.2)],
        [(20.0, 20.0, 14.6), (26.0, 24.0, 8.3), (45.0, 44.0, 12.0)],
        [(1.5, 1.5, 14.0), (62.0, 62.0, 8.8)],
        [(32.0, 5.0, 15.3), (32.0, 14.0, 10.7), (52.0, 40.0, 12.7)],
    ]
    case = Case("overlap_edge", """
Five events with overlapping rings (centers 4 to 9 cells apart) and rings clipped by
every edge and corner of the grid, with the generator's noise and smearing. Every output
word is compared.
""", settings=settings)
    t = 0.0
    for i, layout in enumerate(layouts):
        rings = [generator.make_ring(rng, parameters, x, y, r, photons=int(1.2 * r)) for x, y, r in layout]
        noise = [tuple(c) for c in rng.integers(0, 64, (3, 2)).tolist()]
        event = generator.assemble(rng, parameters, 0.0, rings, noise)
        case.events.append(plain_event(0x0200 + i, us(t), event.hits, event.times))
        t += rng.uniform(5.0, 10.0)
    case.options = ["expect_late 0"]
    return case


def ghost_event():
    from model import ghost
    return ghost.event()


def case_ghost_o1(settings):
    event = ghost_event()
    case = Case("ghost_o1", """
The ghost-circle event: 38 hits in rings of 12, 10, 11 and 5 hits, with a plane-15
local maximum at (42, 38) whose wide band crosses all four rings. Ranking by the live
pattern count takes the real rings first. Every output word is compared.
""", settings=settings)
    case.events = [plain_event(0x0300, 0, event.hits, event.times)]
    case.options = ["expect_late 0"]
    return case


def case_empty_events(settings):
    rng = np.random.default_rng(404)
    case = Case("empty_events", """
Empty events, in which every board sends a frame with no hits, alternate with events of
a few scattered hits that form no ring and with one event of two rings, 5 to 8 us apart.
Every output word is compared, so an empty event must give a header and a trailer only.
""", settings=settings)
    t = 0.0
    kinds = ["empty", "sparse", "empty", "empty", "rings", "sparse", "empty"]
    for i, kind in enumerate(kinds):
        if kind == "empty":
            hits, times = [], []
        elif kind == "sparse":
            hits = list(dict.fromkeys(tuple(c) for c in rng.integers(0, 64, (4, 2)).tolist()))
            times = [0x4000] * len(hits)
        else:
            event = clean_event(rng, 2)
            hits, times = event.hits, event.times
        case.events.append(plain_event(0x0400 + i, us(t), hits, times))
        t += rng.uniform(5.0, 8.0)
    case.options = ["expect_late 0"]
    return case


def case_truncation(settings):
    rng = np.random.default_rng(505)
    parameters = generator.FROZEN
    case = Case("truncation", """
One event with 150 kept hits between two ordinary events. Rings lie in the rows of
boards 0 to 5, whose frames arrive first, and boards 6 and 7 send noise hits in frames
that start later, so the 128-hit limit is reached inside board 6's frame. Only the header
of the truncated event is compared. The ring count in it assumes that frames are taken
in the order they complete.
""", settings=settings)
    while True:
        rings = []
        for _ in range(6):
            x, y = rng.uniform(12, 52, 1)[0], rng.uniform(14, 32, 1)[0]
            radius = rng.uniform(8.0, 12.0)
            rings.append(generator.make_ring(rng, parameters, x, y, radius, photons=int(1.6 * radius)))
        event = generator.assemble(rng, parameters, 0.0, rings, [])
        ring_hits = [h for h in event.hits if h[1] < 48]
        if 100 <= len(ring_hits) <= 110:
            break
    noise_cells = list(dict.fromkeys((int(x), int(y)) for x, y in zip(rng.integers(0, 64, 80), rng.integers(48, 64, 80))))[:50]
    hits = ring_hits + noise_cells
    times = [0x4000] * len(hits)
    boards = board_words(hits, times)
    truncated = CaseEvent(0x0501, us(8.0), [LinkFrame(words) for words in boards], compare="header",
                          order=[0, 1, 2, 3, 4, 5, 6, 7])
    early = max(len(boards[k]) for k in range(6))
    truncated.links[6].offset = early * 4 + 8 + us(1.5)
    truncated.links[7].offset = truncated.links[6].offset + len(boards[6]) * 4 + 8 + us(1.5)
    before = clean_event(rng, 2)
    after = clean_event(rng, 3)
    case.events = [plain_event(0x0500, 0, before.hits, before.times), truncated,
                   plain_event(0x0502, us(8.0) + truncated.links[7].offset + us(12.0), after.hits, after.times)]
    case.options = ["expect_late 0"]
    return case


def case_link_errors(settings):
    rng = np.random.default_rng(606)
    case = Case("link_errors", """
Six events of clean rings. In the third event link 2 sends a frame with an invalid code
group in its hit words, and in the fifth event link 6 sends a frame with a wrong CRC.
Each bad frame is dropped by its receiver, so the link is marked missing in that event,
which closes when the link's next frame arrives or the time-out expires. The next frame of
the link carries the dropped bit, which sets the overflow flag of the following event.
Every output word is compared.
""", settings=settings)
    case.events = spaced_events(rng, 0x0600, 6, 0.0, (7.0, 10.0), lambda r: clean_event(r, 3))
    for index, link, fault in ((2, 2, "code"), (4, 6, "crc")):
        frame = case.events[index].links[link]
        if not frame.hit_words:
            frame.hit_words = [linkcode.hit_word(link, 5, 0x4000)]
        frame.fault = fault
    case.options = ["expect_late 0"]
    return case


def case_silent_link(settings):
    rng = np.random.default_rng(707)
    silent = 5
    case = Case("silent_link", f"""
Link {silent} stays aligned but sends only idles for events 3 to 8. Events 3 to 6 are 30 us
apart and each closes by the event time-out with link {silent} missing. After the fourth
miss (LOSS_LIMIT) the link is inactive, so events 7 and 8 close without waiting, still
marked missing. In event 9 the link sends again, 3 us ahead of the other boards, and is
taken back. Every output word is compared.
""", settings=settings)
    t = 0.0
    for i in range(12):
        event = clean_event(rng, 2)
        case_event = plain_event(0x0700 + i, us(t), event.hits, event.times)
        if 3 <= i <= 8:
            case_event.links[silent].fault = "silent"
        if i == 9:
            for link in range(LINKS):
                if link != silent:
                    case_event.links[link].offset = us(3.0)
        case.events.append(case_event)
        t += 30.0 if 3 <= i <= 6 else 8.0
    case.options = ["expect_late 0", f"silent_link {silent}"]
    return case


def back_to_back_events():
    rng = np.random.default_rng(808)
    return [filled_event(rng, 4, 64) for _ in range(4)]


def case_back_to_back(settings):
    case = Case("back_to_back", """
Four events of 64 hits and four rings each, sent back to back: every board starts the
frame of the next event two idles after the previous one. This is the burst that the link
FIFOs, the plane hit FIFOs and the arbiter hit store must hold without loss, and the last
result must still leave inside the latency limit. Every output word is compared.
""", settings=settings)
    for i, event in enumerate(back_to_back_events()):
        case.events.append(plain_event(0x0800 + i, 0, event.hits, event.times))
    case.options = ["expect_late 0"]
    return case


def case_back_to_back_running(settings):
    rng = np.random.default_rng(1414)
    case = Case("back_to_back_running", """
The four events of back_to_back, sent back to back 100 us after one event of two clean
rings. The builder has adopted that first event, so the burst meets a running builder and
its first event does not wait for the adoption window. Every output word is compared.
""", settings=settings)
    lead = clean_event(rng, 2)
    case.events.append(plain_event(0x07FF, 0, lead.hits, lead.times))
    for i, event in enumerate(back_to_back_events()):
        case.events.append(plain_event(0x0800 + i, us(100.0), event.hits, event.times))
    case.options = ["expect_late 0"]
    return case


def case_map_window(settings):
    rng = np.random.default_rng(909)
    window = (0x3FF0, 0x4010)
    case = Case("map_window", """
Three events of clean rings with a loaded channel map and a narrowed hit window. Three
channels that carry ring hits are marked invalid, one channel is moved to another cell,
and a few hits of every event carry times outside the window, so all of these are
dropped by the builder. Every output word is compared.
""", settings=settings.with_(window_low=window[0], window_high=window[1]))
    channel_map = patterns.default_map()
    events = [clean_event(rng, 3) for _ in range(3)]
    invalid = [events[0].hits[0], events[1].hits[3], events[2].hits[5]]
    config = [(REG_HIT_WINDOW, window[1] << 16 | window[0])]
    for x, y in invalid:
        address = patterns.map_address(*patterns.cell_to_channel(x, y))
        channel_map[address] = 0
        config.append((REG_MAP + address, 0))
    moved = patterns.map_address(*patterns.cell_to_channel(*events[0].hits[1]))
    channel_map[moved] = 0x1000 | (3 << 6) | 60
    config.append((REG_MAP + moved, channel_map[moved]))
    t = 0.0
    for i, event in enumerate(events):
        times = list(event.times)
        for j in range(2, len(times), 9):
            times[j] = window[1] + 1 + j if j % 2 else window[0] - 1 - j
        case.events.append(plain_event(0x0900 + i, us(t), event.hits, times))
        t += 8.0
    case.config = config
    case.channel_map = channel_map
    case.options = ["expect_late 0"]
    return case


def case_event_gap(settings):
    rng = np.random.default_rng(1010)
    case = Case("event_gap", """
Event numbers that no board sends: the boards send events 0xfffc, 0xfffe, 0xffff, 0x0001
and 0x0004, so events 0xfffd, 0x0000, 0x0002 and 0x0003 never exist. The builder moves to
the next number that every active link holds, and the output link reports one, none, one
and two lost events across the wrap of the event number. The first event is sent 30 us
ahead of the others, so that the builder adopts it alone at the start.
""", settings=settings)
    t = 0.0
    for number in (0xFFFC, 0xFFFE, 0xFFFF, 0x0001, 0x0004):
        event = clean_event(rng, 2)
        case.events.append(plain_event(number, us(t), event.hits, event.times))
        t += 30.0 if number == 0xFFFC else 9.0
    case.options = ["expect_late 0"]
    return case


def case_radii_9_16(settings):
    rng = np.random.default_rng(1111)
    radii = tuple(range(9, 17))
    patterns.check_radii(radii)
    case = Case("radii_9_16", """
The host loads radii 9 to 16 into the eight planes: the radius and vote-cycle registers
and every pattern entry. Four events of clean rings with radii spread over 8.5 to 16.5
cells, so that plane 7 finds rings of radius 16. The recount, refinement, strip band and
output follow the loaded radii. Every output word is compared.
""", settings=settings.with_(radii=radii))
    parameters = generator.FROZEN
    config = []
    for plane, radius in enumerate(radii):
        config.append((REG_RADIUS + plane, radius))
        config.append((REG_VOTE_CYCLES + plane, patterns.vote_cycles(radius)))
    for index, entry in enumerate(patterns.default_patterns(radii)):
        config.append((REG_PATTERN + index, entry))
    t = 0.0
    for i in range(4):
        rings = []
        while len(rings) < 2:
            x, y = rng.uniform(18, 46, 2)
            radius = rng.uniform(8.5, 16.5) if rings else rng.uniform(15.5, 16.5)
            if all(np.hypot(x - r.x, y - r.y) > 12 for r in rings):
                rings.append(generator.make_ring(rng, parameters, x, y, radius, photons=int(1.3 * radius)))
        event = generator.assemble(rng, parameters, 0.0, rings, [])
        case.events.append(plain_event(0x0A00 + i, us(t), event.hits, event.times))
        t += 9.0
    case.config = config
    case.options = ["expect_late 0"]
    return case


def case_long_run(settings):
    rng = np.random.default_rng(1212)
    case = Case("long_run", """
Sixty events of two or three well separated rings, 8 to 12 us apart, so that the run
lasts longer than the slowest link wander period of the testbench. Every output word is
compared.
""", settings=settings)
    case.events = spaced_events(rng, 0x0B00, 60, 0.0, (8.0, 12.0), lambda r: clean_event(r, int(r.integers(2, 4))))
    case.options = ["expect_late 0"]
    return case


def board_noise(rng, board, count):
    cells = set()
    while len(cells) < count:
        x = int(rng.integers(0, 64))
        y = 8 * board + int(rng.integers(0, 8))
        cells.add((x, y))
    return sorted(cells)


def case_link_drops(settings):
    rng = np.random.default_rng(1313)
    held = 7
    case = Case("link_drops", f"""
Frames dropped by each cause of the receiver. In event 0x0c01 link 2 sends an invalid code
group, in 0x0c02 link 3 a wrong CRC, in 0x0c03 link 4 an end-of-event word that counts one
hit more than it carries, under a matching CRC. In 0x0c04 link {held} sends nothing and the
event waits for it (EVENT_TIMEOUT 30000 cycles, 400 us), while link 0 sends the frames of
events 0x0c05 to 0x0c0a back to back with 120 hits each. Four of them fill link 0's FIFO,
so the frames of 0x0c09 and 0x0c0a are dropped for overflow. Link {held} then sends its
frames of 0x0c05 to 0x0c0a, event 0x0c04 closes without it, and the events after it run.
The builder adopts the first event one time-out after its first frame, so the burst
starts 460 us into the streams, after event 0x0c04 has opened. The overflow frames are
listed below for the testbench. Every output word is compared.
""", settings=settings.with_(event_timeout=30000))
    t = 0.0
    for i in range(5):
        event = clean_event(rng, 2)
        case.events.append(plain_event(0x0C00 + i, us(t), event.hits, event.times))
        t += 8.0
    for index, link, fault in ((1, 2, "code"), (2, 3, "crc"), (3, 4, "length")):
        frame = case.events[index].links[link]
        if not frame.hit_words:
            frame.hit_words = [linkcode.hit_word(link, 5, 0x4000)]
        frame.fault = fault
    case.events[4].links[held].fault = "silent"

    t = 460.0
    for i in range(6):
        hits = board_noise(rng, 0, 120)
        times = [0x4000] * len(hits)
        event = plain_event(0x0C05 + i, us(t), hits, times)
        if i >= 4:
            event.links[0].fault = "overflow"
        case.events.append(event)
    case.events[5].links[held].offset = us(140.0)

    t += 160.0
    for i in range(3):
        event = clean_event(rng, 2)
        case.events.append(plain_event(0x0C0B + i, us(t), event.hits, event.times))
        t += 8.0
    case.options = ["expect_late 1", "overflow_frame 0 0c09", "overflow_frame 0 0c0a"]
    return case


def case_rate_misses(settings):
    case = Case("rate_misses", """
Events of the 40 kHz rate run around the three whose rings the tile reported differently
from the model: events 21 and 82 of the part with generator seed 40004 and event 183 of
the part with seed 40006. Each is sent with the five events before it and the one after
it at their arrival times in the run, and the three groups are 150 us apart. The events
are the frozen generator's own. Every output word is compared.
""", settings=settings)
    picks = [(40004, 20), (40004, 81), (40006, 182)]
    start = 0.0
    number = 0x0D00
    for seed, index in picks:
        events = generator.generate(index + 2, seed)
        origin = events[index - 5].time_ns
        for event in events[index - 5:index + 2]:
            at = start + (event.time_ns - origin) / 1000.0
            case.events.append(plain_event(number, us(at), event.hits, event.times))
            number += 1
        start = at + 150.0
    case.options = ["expect_late 0"]
    return case


def case_rate_lost_rings(settings):
    case = Case("rate_lost_rings", """
Four single events of the 40 kHz rate run, of 14 to 20 hits, in each of which the model
finds one ring and the tile with the bounded peak-finder walk found none: event 5 of seed
40003, 13 of seed 40000, 104 of seed 40001 and 48 of seed 40002, 20 us apart. The events
are the frozen generator's own. Every output word is compared.
""", settings=settings)
    t = 0.0
    for i, (seed, index) in enumerate([(40003, 4), (40000, 12), (40001, 103), (40002, 47)]):
        event = generator.generate(index + 1, seed)[index]
        case.events.append(plain_event(0x0E00 + i, us(t), event.hits, event.times))
        t += 20.0
    case.options = ["expect_late 0"]
    return case


def case_rate_hang(settings):
    case = Case("rate_hang", """
Events 321 to 345 of the 40 kHz rate run with seed 40009 at their arrival times. With the
bounded peak-finder walk the tile sent no frame after event 335 (0x0f0e here) in the rate
run, and does the same on this case. The events are the frozen generator's own. Every
output word is compared.
""", settings=settings)
    events = generator.generate(345, 40009)
    origin = events[320].time_ns
    for k in range(320, 345):
        event = events[k]
        case.events.append(plain_event(0x0F00 + k - 320, us((event.time_ns - origin) / 1000.0), event.hits,
                                       event.times))
    case.options = ["expect_late 0"]
    return case


def case_ring_rule(settings):
    rng = np.random.default_rng(2101)
    rule = settings.with_(rank_width=24, share_width=15, report_threshold=10)
    case = Case("ring_rule", """
Twelve events of two or three clean rings, 8 to 12 us apart, with RANK_BAND 24,
SHARE_BAND 15 and REPORT_THRESHOLD 10. Every event is one whose rings or ring words at
these settings differ from those at the reset values, and each of the three settings
alone changes some of them. Every output word is compared.
""", settings=rule)
    t = 0.0
    while len(case.events) < 12:
        event = clean_event(rng, int(rng.integers(2, 4)))
        rings = [ring.word() for ring in find_rings(event.hits, rule)[0]]
        if rings == [ring.word() for ring in find_rings(event.hits, settings)[0]]:
            continue
        case.events.append(plain_event(0x1000 + len(case.events), us(t), event.hits, event.times))
        t += rng.uniform(8.0, 12.0)
    case.options = ["expect_late 0"]
    return case


def case_host_tables(settings):
    rng = np.random.default_rng(1919)
    radii = tuple(range(9, 17))
    patterns.check_radii(radii)
    case = Case("host_tables", """
Radii 9 to 16 in the eight planes, with their radius and vote-cycle registers and every
pattern entry, and a channel map that differs from the default: in each of four events of
two clean rings one channel that carries a ring hit is marked invalid, and in the first
event a second one is moved to another cell. The host loads the map and the patterns as
whole tables. Every output word is compared.
""", settings=settings)
    parameters = generator.FROZEN
    channel_map = patterns.default_map()
    config = []
    for plane, radius in enumerate(radii):
        config.append((REG_RADIUS + plane, radius))
        config.append((REG_VOTE_CYCLES + plane, patterns.vote_cycles(radius)))
    for index, entry in enumerate(patterns.default_patterns(radii)):
        config.append((REG_PATTERN + index, entry))
    events = []
    for i in range(4):
        rings = []
        while len(rings) < 2:
            x, y = rng.uniform(18, 46, 2)
            radius = rng.uniform(8.5, 16.5)
            if all(np.hypot(x - r.x, y - r.y) > 12 for r in rings):
                rings.append(generator.make_ring(rng, parameters, x, y, radius, photons=int(1.3 * radius)))
        events.append(generator.assemble(rng, parameters, 0.0, rings, []))
    for i, event in enumerate(events):
        address = patterns.map_address(*patterns.cell_to_channel(*event.hits[2 * i]))
        channel_map[address] = 0
        config.append((REG_MAP + address, 0))
    moved = patterns.map_address(*patterns.cell_to_channel(*events[0].hits[1]))
    channel_map[moved] = 0x1000 | (5 << 6) | 58
    config.append((REG_MAP + moved, channel_map[moved]))
    t = 0.0
    for i, event in enumerate(events):
        case.events.append(plain_event(0x0B00 + i, us(t), event.hits, event.times))
        t += 9.0
    case.settings = settings.with_(radii=radii)
    case.config = config
    case.channel_map = channel_map
    case.options = ["expect_late 0"]
    return case


def edge_ring_event(rng, rows=16, least=18, most=22):
    """A ring clipped at the grid edge whose hits all lie in rows 0 to rows - 1."""
    parameters = generator.FROZEN
    while True:
        x = rng.uniform(16, 48)
        radius = rng.uniform(12.0, 15.0)
        ring = generator.make_ring(rng, parameters, x, rng.uniform(0.0, 2.0), radius, photons=int(2.6 * radius))
        ring.hits = [cell for cell in ring.hits if cell[1] < rows]
        event = generator.assemble(rng, parameters, 0.0, [ring], [])
        if least <= len(event.hits) <= most:
            return event


def case_late_reference(settings):
    rng = np.random.default_rng(3601)
    case = Case("late_reference", """
LATE_LIMIT 25 us. One event of two clean rings opens the run. In each of the three
events that follow, 40 us apart, boards 0 and 1 send the hits of a ring clipped at the
grid edge (rows 0 to 15), and boards 2 to 7 send empty frames 19 to 22 us later, inside
the event time-out. The late flag is judged from the last hit word, so these results
leave late and must carry the flag. Every output word is compared, the late bit aside.
""", settings=settings)
    lead = clean_event(rng, 2)
    case.events.append(plain_event(0x2400, 0, lead.hits, lead.times))
    for i in range(3):
        event = edge_ring_event(rng)
        case_event = plain_event(0x2401 + i, us(40.0 * (i + 1)), event.hits, event.times)
        for link in range(LINKS):
            frame = case_event.links[link]
            if link < 2:
                assert frame.hit_words, "the clipped ring leaves a board without hits"
            else:
                assert not frame.hit_words
                frame.offset = us(19.0 + 0.5 * (link - 2) + rng.uniform(0.0, 0.5))
        case.events.append(case_event)
    case.config = [(REG_LATE_LIMIT, 25)]
    case.options = ["expect_late 1"]
    return case


def case_spy_full(settings):
    rng = np.random.default_rng(3602)
    window = (0x3000, 0x5000)
    case = Case("spy_full", """
Four events 20 us apart in which every board sends a frame of 60 to 255 hits, 255 on
every board in the second event, so that the spy FIFO stays full across several frames in
a row. The frames of one event differ by at most 16 hits between boards, so that the
frames queued on the links end close together and no event waits out its time-out. Each
event holds two clean rings. The other hits carry times outside the narrowed hit window,
so the builder drops them and no event is truncated, while the spy tap copies every hit
word. Every output word is compared.
""", settings=settings.with_(window_low=window[0], window_high=window[1]))
    for i in range(4):
        event = clean_event(rng, 2)
        boards = board_words(event.hits, event.times)
        base = 239 if i == 1 else int(rng.integers(60, 240))
        for board in range(LINKS):
            length = 255 if i == 1 else base + int(rng.integers(0, 17))
            used = {(word >> 20) & 0x1FF for word in boards[board]}
            channels = [int(c) for c in rng.permutation(512) if int(c) not in used]
            words = boards[board] + [linkcode.hit_word(board, channel, int(rng.integers(window[1] + 0x100, 0x10000)))
                                     for channel in channels[:length - len(boards[board])]]
            boards[board] = [words[k] for k in rng.permutation(len(words))]
        case.events.append(CaseEvent(0x2500 + i, us(20.0 * i), [LinkFrame(words) for words in boards]))
    case.config = [(REG_HIT_WINDOW, window[1] << 16 | window[0])]
    case.options = ["expect_late 0"]
    return case


def case_spy_no_room(settings):
    rng = np.random.default_rng(3603)
    window = (0x0000, 0x00FF)
    case = Case("spy_no_room", """
Four rounds 80 us apart. In each round every board sends one frame of 180 to 255 hits
and, right behind it on its link, the frames of ten more events with 0, 1, 2, 4, 6 or 8
hits. Every hit carries a time of 0x4000 to 0x400f, outside the hit window of 0x0000 to
0x00ff, so the builder keeps no hit while the spy tap copies every frame. The large frames
fill the spy FIFO, and the small frames behind them are set up a few cycles apart while
it is full to its last word, so some find no room even for a gap marker and a later one
fits. One more event of empty frames follows 60 us after the last round, once the spy FIFO
has drained. Every output word is compared.
""", settings=settings.with_(window_low=window[0], window_high=window[1]))

    def frame(board, count):
        channels = rng.permutation(512)[:count]
        return LinkFrame([linkcode.hit_word(board, int(c), 0x4000 + int(rng.integers(0, 16))) for c in channels])

    number = 0x2600
    for round_index in range(4):
        slot = us(80.0 * round_index)
        case.events.append(CaseEvent(number, slot, [frame(b, int(rng.integers(180, 256))) for b in range(LINKS)]))
        number += 1
        for _ in range(10):
            case.events.append(CaseEvent(number, slot, [frame(b, int(rng.choice([0, 1, 2, 4, 6, 8])))
                                                         for b in range(LINKS)]))
            number += 1
    round_end = max(len(s) for s in link_streams(case)) - TAIL_IDLES - LEAD_IDLES
    case.events.append(CaseEvent(number, round_end + us(60.0), [LinkFrame([]) for _ in range(LINKS)]))
    case.config = [(REG_HIT_WINDOW, window[1] << 16 | window[0])]
    case.options = ["expect_late 0"]
    return case


BUILDERS = [case_basic, case_overlap_edge, case_ghost_o1, case_empty_events, case_truncation,
            case_link_errors, case_silent_link, case_back_to_back, case_back_to_back_running,
            case_map_window, case_event_gap, case_radii_9_16, case_long_run, case_link_drops,
            case_rate_misses, case_rate_lost_rings, case_rate_hang, case_ring_rule, case_host_tables,
            case_late_reference, case_spy_full, case_spy_no_room]


def build_cases(settings=None):
    settings = settings or Settings()
    return [builder(settings) for builder in BUILDERS]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)
    for case in build_cases():
        if args.names and case.name not in args.names:
            continue
        write_case(case, args.out)
        frames = expected_frames(case)
        rings = sum(len(f[3]) for f in frames)
        print(f"{case.name}: {len(case.events)} events, {len(frames)} frames, {rings} rings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
