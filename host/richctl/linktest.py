import time
from dataclasses import dataclass

from . import registers
from .client import Operation, OperationRefused, RichctlError
from .tile import REG_CONTROL, REG_STATUS, REG_VERSION, decode_status

LINK_TEST_VERSION = 0x00020300
LINKS = 8
LANES = 4
TEST_WORDS = 6
CHARACTERS_WRAP = 1 << 40
ERRORS_LIMIT = (1 << 32) - 1

# Most data characters that one checker can count in a second: 31 of 32 characters at
# 24 Mcharacters/s come to 23.25e6, and the margin covers a fast reference clock.
CHARACTER_RATE = 25e6
LONGEST_INTERVAL = CHARACTERS_WRAP / CHARACTER_RATE

# the specification's age of a snapshot, with a margin for the host's clock
SNAPSHOT_AGE = 1e-3

REG_LINK_TEST = registers.address("LINK_TEST")
REG_TEST_COUNT = registers.address("TEST_COUNT[0][0]")
SEEN_SHIFT = 16


class LinkTestCheck(RichctlError):
    """The tile lacks the link test, or its counts contradict the test that the tool runs."""


@dataclass
class LinkCounts:
    characters: int
    bit_errors: int
    losses: int
    drops: int
    locked: bool
    seen: bool


def decode_counts(words):
    return LinkCounts(words[0] | (words[1] & 0xFF) << 32, words[2], words[3] & 0xFFFF, words[4] & 0xFFFF,
                      bool(words[5] & 1), bool(words[5] >> 1 & 1))


def error_rate(bit_errors, characters):
    """Decoded-bit errors per data bit and whether it is the upper limit at 95 % confidence."""
    if characters == 0:
        return None, False
    if bit_errors == 0:
        return 3 / (8 * characters), True
    return bit_errors / (8 * characters), False


def link_list(text, size, what):
    """Indices from text such as '0,2-4' or 'all'."""
    if text.strip() == "all":
        return list(range(size))
    indices = set()
    for part in text.split(","):
        first, _, last = part.strip().partition("-")
        try:
            low, high = int(first), int(last or first)
        except ValueError:
            raise ValueError(f"'{text}' is not a list of {what} numbers such as 0,2-4") from None
        if not 0 <= low <= high < size:
            raise ValueError(f"{what} {part.strip()} is outside 0 to {size - 1}")
        indices.update(range(low, high + 1))
    return sorted(indices)


def loop_map(pairs):
    """Lane to link from 'LANE:LINK' pairs."""
    loops = {}
    for pair in pairs:
        lane, separator, link = pair.partition(":")
        if not separator or not lane.strip().isdigit() or not link.strip().isdigit():
            raise ValueError(f"loop '{pair}' is not LANE:LINK")
        lane, link = int(lane), int(link)
        if not 0 <= lane < LANES or not 0 <= link < LINKS:
            raise ValueError(f"loop '{pair}': lanes are 0 to {LANES - 1}, links 0 to {LINKS - 1}")
        if lane in loops and loops[lane] != link or link in [loops[other] for other in loops if other != lane]:
            raise ValueError(f"loop '{pair}': a lane is looped into one link and a link takes one lane")
        loops[lane] = link
    return loops


class CharacterCount:
    """Characters of one link, extended past the wrap of the 40-bit register."""

    def __init__(self, link, rate=CHARACTER_RATE):
        self.link = link
        self.rate = rate
        self.wraps = 0
        self.last = None
        self.total = 0

    def add(self, value, sent, received):
        """Take the register value of a read sent and answered at these monotonic times."""
        if self.last is not None:
            last_value, last_sent = self.last
            span = received - last_sent + SNAPSHOT_AGE
            if self.rate * span >= CHARACTERS_WRAP:
                raise LinkTestCheck(f"link {self.link}: reads {span:.0f} s apart, longer than the "
                                    f"{CHARACTERS_WRAP / self.rate:.0f} s in which the characters count can wrap")
            advance = (value - last_value) % CHARACTERS_WRAP
            if advance > self.rate * span:
                raise LinkTestCheck(f"link {self.link}: characters went from {last_value} to {value} in "
                                    f"{span:.3f} s, more than a link can check, so another client restarted "
                                    "the test")
            if value < last_value:
                self.wraps += 1
        self.last = (value, sent)
        self.total = self.wraps * CHARACTERS_WRAP + value
        return self.total


@dataclass
class LinkResult:
    link: int
    source: str
    characters: int
    bit_errors: int
    losses: int
    drops: int
    state: str


class LinkTest:
    """A test of input links and output lanes, where a lane is checked by the link it is looped into."""

    def __init__(self, tile, links=(), lanes=(), loops=None, *, hold_wait=1.0, rate=CHARACTER_RATE):
        self.tile = tile
        self.client = tile.client
        self.loops = dict(loops or {})
        self.links = sorted(set(links) | set(self.loops.values()))
        self.lanes = sorted(set(lanes) | set(self.loops))
        if not self.links and not self.lanes:
            raise ValueError("no link or lane to test")
        self.bits = sum(1 << link for link in self.links) | sum(1 << (8 + lane) for lane in self.lanes)
        self.hold_wait = hold_wait
        self.counts = {link: CharacterCount(link, rate) for link in self.links}
        self.latest = {}
        self.states = {}
        self.started = None

    # start
    def prepare(self, stop_run=False):
        version, control = self.tile._reads([REG_VERSION, REG_CONTROL])
        if version < LINK_TEST_VERSION:
            raise LinkTestCheck(f"VERSION 0x{version:08x} has no link test, which came with "
                                f"0x{LINK_TEST_VERSION:08x}")
        current = self.client.read(REG_LINK_TEST)
        if current & 0x0FFF0FFF:
            raise OperationRefused(f"LINK_TEST reads 0x{current:08x}, so a test runs or a link domain still "
                                   "sees its bit; end it with 'write LINK_TEST 0'", None)
        if control & 1:
            if not stop_run:
                raise OperationRefused("the run bit is on; stop the run first or give --stop-run", None)
            self.tile.stop()
        self.wait_no_event()

    def wait_no_event(self):
        start = time.monotonic()
        while True:
            value = self.tile._reads([REG_STATUS])[0]
            if not decode_status(value).event_held:
                return time.monotonic() - start
            if time.monotonic() - start > self.hold_wait:
                raise RichctlError(f"the tile still holds an event {self.hold_wait} s after the run stopped")
            time.sleep(0.01)

    def start(self):
        results = self.client.transact([Operation.write(REG_LINK_TEST, self.bits), Operation.read(REG_LINK_TEST)])
        if results[0].status == 2:
            raise OperationRefused("write of LINK_TEST refused with status 2, because the run is on or the tile "
                                   "holds an event", results[0])
        for result in results:
            self.client.check(result)
        self.started = time.monotonic()

    # counts
    def read(self, running=True):
        """One request of words 0 to 5 of every link tested, then LINK_TEST; None while the core is not ready."""
        operations = [Operation.block_read(REG_TEST_COUNT + 8 * link, TEST_WORDS) for link in self.links]
        operations.append(Operation.read(REG_LINK_TEST))
        sent = time.monotonic()
        results = self.client.transact(operations)
        received = time.monotonic()
        if any(result.status == 1 for result in results):
            return None
        for result in results:
            self.client.check(result)
        written = results[-1].data & 0xFFF
        if written != (self.bits if running else 0):
            raise LinkTestCheck(f"LINK_TEST holds 0x{written:03x} in place of 0x{self.bits if running else 0:03x}, "
                                "so another client changed the test")
        for link, result in zip(self.links, results):
            counts = decode_counts(result.words)
            self.counts[link].add(counts.characters, sent, received)
            self.latest[link] = counts
            if running:
                self.states[link] = "locked" if counts.locked else "unlocked" if counts.seen else "no-bit"
        return self.latest

    def totals(self):
        characters = sum(self.counts[link].total for link in self.latest)
        bit_errors = sum(counts.bit_errors for counts in self.latest.values())
        locked = sum(counts.locked for counts in self.latest.values())
        return characters, bit_errors, locked

    # stop
    def stop(self):
        """Clear the test bits, wait until the link domains see them clear, read the counts once more
        and return the bits that are still seen."""
        results = self.client.transact([Operation.write(REG_LINK_TEST, 0), Operation.read(REG_LINK_TEST)])
        for result in results:
            self.client.check(result)
        seen = results[1].data >> SEEN_SHIFT & self.bits
        start = time.monotonic()
        while seen and time.monotonic() - start < self.hold_wait:
            time.sleep(0.01)
            seen = self.client.read(REG_LINK_TEST) >> SEEN_SHIFT & self.bits
        time.sleep(SNAPSHOT_AGE)
        while self.links and self.read(running=False) is None:
            if time.monotonic() - start > self.hold_wait + self.tile.ready_wait:
                raise RichctlError("the core was not ready for the last read of the counts")
            time.sleep(0.01)
        return seen

    def settle(self):
        """Drop a read that an interrupt cut short, so that the stop can follow."""
        if self.client.pending is not None:
            # the new session makes the tile drop the cached reply of the lost read
            self.client.pending = None
            self.client.session = None

    def abandon(self):
        """Clear the test bits after a failure, without waiting for the outcome."""
        try:
            self.client.transact([Operation.write(REG_LINK_TEST, 0)])
        except RichctlError:
            pass

    def results(self):
        sources = {link: f"lane {lane}" for lane, link in self.loops.items()}
        rows = []
        for link in self.links:
            counts = self.latest.get(link)
            if counts is None:
                continue
            rows.append(LinkResult(link, sources.get(link, "link"), self.counts[link].total, counts.bit_errors,
                                   counts.losses, counts.drops, self.states.get(link, "-")))
        return rows
