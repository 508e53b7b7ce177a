import struct
import time
from collections import Counter

from .checker import Checker
from .spy import SpyRing

TILE_ID = 0x52494348
TILE_VERSION = 0x00020300
# the version that added REQUEST_DROPS, LINK_TEST, TEST_COUNT and STATUS bit 24
LINK_TEST_VERSION = 0x00020300

READ = 1
WRITE = 2
BLOCK_READ = 3

DONE = 0
NOT_READY = 1
REFUSED = 2
NO_REGISTER = 3
OUT_OF_RANGE = 4
FRAME_IN_PROGRESS = 5

CONTROL = 0x0002
STATUS = 0x0003
MDIO_COMMAND = 0x0030
MDIO_STATUS = 0x0031
MDIO_COUNT = 0x0032
REQUEST_DROPS = 0x0033
LINK_TEST = 0x0034
RESET_COUNT = 0x0038
LINK_COUNT = 0x0100
EVENTS_OUT = 0x0120
SPY_GAPS = 0x0122
RECEIVER_COUNT = 0x0140
LINK_EYE = 0x0168
LINK_SCANS = 0x0170
LINK_DROPS = 0x0178
TEST_COUNT = 0x0180
SPY_WRITE = 0x0200
SPY_READ = 0x0201
MAP = 0x1000
PATTERN = 0x2000
SPY = 0x01000000

LINKS = 8
TEST_WORDS = 6

# address, name, reset, field mask, legal range of the whole write data
SETTINGS = [
    (0x0010, "PEAK_THRESHOLD", 6, 0xFF, None),
    (0x0011, "RING_THRESHOLD", 6, 0xFF, None),
    (0x0012, "STRIP_WIDTH", 16, 0x3F, None),
    (0x0013, "EVENT_TIMEOUT", 1875, 0xFFFF, None),
    (0x0014, "LOSS_LIMIT", 4, 0xF, None),
    (0x0015, "LATE_LIMIT", 100, 0xFFFF, None),
    (0x0016, "HIT_WINDOW", 0xFFFF0000, 0xFFFFFFFF, None),
    (0x0017, "STALL_TEST", 0, 0xFF, None),
    (0x0018, "SPY_CONTROL", 0, 0x1, None),
    (0x0019, "RANK_BAND", 16, 0x3F, (1, 63)),
    (0x001A, "SHARE_BAND", 12, 0xF, (1, 15)),
    (0x001B, "REPORT_THRESHOLD", 8, 0xFF, (1, 128)),
]
SETTINGS += [(0x0020 + p, f"RADIUS[{p}]", 8 + p, 0x1F, None) for p in range(8)]
SETTINGS += [(0x0028 + p, f"VOTE_CYCLES[{p}]", cycles, 0x1F, None)
             for p, cycles in enumerate((4, 8, 8, 6, 8, 8, 12, 8))]
PEAK_FLOOR = 5

# clause 22 registers of the PHY at reset: control, status, identifiers, advertisement
PHY_RESET = {0: 0x1140, 1: 0x796D, 2: 0x0141, 3: 0x0DD1, 4: 0x01E1}
PHY_READ_ONLY = (1, 2, 3)


class Eye:
    def __init__(self, outcome=1, good=41, first=38, last=78):
        self.outcome = outcome
        self.good = good if outcome != 2 else 0
        self.first = first if outcome != 2 else 0
        self.last = last if outcome != 2 else 0

    @property
    def chosen(self):
        return self.first + (self.last - self.first) // 2

    def word(self, up):
        if self.outcome == 0:
            return int(up) << 31
        return (int(up) << 31 | self.outcome << 29 | self.good << 21 | self.last << 14
                | self.first << 7 | self.chosen)


class Tile:
    """Registers and memories of the tile as the host protocol sees them."""

    def __init__(self, ring_bits=24, mdio_frame_seconds=32.8e-6, core_reset_seconds=0.0, phys=(1,),
                 eyes=None, version=TILE_VERSION, seen_seconds=0.0, drain_seconds=0.0):
        self.version = version
        self.mdio_frame_seconds = mdio_frame_seconds
        self.core_reset_seconds = core_reset_seconds
        # time until a link domain sees a change of its LINK_TEST bit, and until the tile
        # holds no event after the run bit clears
        self.seen_seconds = seen_seconds
        self.drain_seconds = drain_seconds
        self.spy = SpyRing(ring_bits)

        # power-up state
        self.run = False
        self.settings = {address: reset for address, _, reset, _, _ in SETTINGS}
        self.masks = {address: mask for address, _, _, mask, _ in SETTINGS}
        self.ranges = {address: legal for address, _, _, _, legal in SETTINGS if legal}
        self.map = [0] * 4096
        self.pattern = [0] * 2048
        self.counters = Counter()
        self.eyes = list(eyes) if eyes else [Eye() for _ in range(LINKS)]
        for link in range(LINKS):
            self.counters[LINK_SCANS + link] = 1
        self.reset_count = [0] * 5
        self.mdio_count = 0
        self.mdio_command = 0
        self.mdio_status = 0
        self.mdio_busy_until = None
        self.phys = {phy: dict(PHY_RESET) for phy in phys}
        self.core_ready_at = 0.0
        self.core_held = False
        self.ethernet_reset_due = False
        self.request_drops = 0
        self.link_test = 0
        self.test_history = [(float("-inf"), 0)]
        self.frozen = {}
        self.checkers = [Checker() for _ in range(LINKS)]
        # lane -> input link that it is looped into
        self.loops = {}
        self.tested_at = time.monotonic()
        self.snapshot = None
        self.held = False
        self.drained_at = 0.0

        # execution records
        self.log = []
        self.writes = Counter()
        self.frames = []

    # state seen by the host
    def link_up(self, link):
        return self.eyes[link].outcome == 1

    def core_ready(self):
        return not self.core_held and time.monotonic() >= self.core_ready_at

    def link_tests(self):
        return self.version >= LINK_TEST_VERSION

    def event_held(self):
        return self.held or time.monotonic() < self.drained_at

    def status_word(self):
        up = sum(1 << link for link in range(LINKS) if self.link_up(link))
        active = up if self.run else 0
        held = int(self.event_held() and self.link_tests())
        return int(self.core_ready()) | 1 << 1 | 0xF << 3 | up << 8 | active << 16 | held << 24

    # link test
    def seen_bits(self, now=None):
        """LINK_TEST as the link and lane domains see it."""
        now = time.monotonic() if now is None else now
        seen = 0
        for moment, value in self.test_history:
            if moment <= now - self.seen_seconds:
                seen = value
        for bit, value in self.frozen.items():
            seen = seen & ~(1 << bit) | value << bit
        return seen

    def stop_domain(self, bit):
        """A link or lane domain without its clock keeps its view of the bit."""
        self.frozen[bit] = self.seen_bits() >> bit & 1

    def start_domain(self, bit):
        self.frozen.pop(bit, None)

    def test_update(self, now=None):
        now = time.monotonic() if now is None else now
        changes = sorted({moment + self.seen_seconds for moment, _ in self.test_history
                          if self.tested_at < moment + self.seen_seconds <= now})
        for moment in changes + [now]:
            seen = self.seen_bits(moment)
            for link, checker in enumerate(self.checkers):
                lanes = [lane for lane, target in self.loops.items() if target == link]
                pattern = any(seen >> (8 + lane) & 1 for lane in lanes) if lanes else checker.pattern
                clocked = link not in self.frozen
                checker.update(bool(seen >> link & 1) and self.link_up(link) and pattern and clocked, moment)
        self.tested_at = now

    def test_words(self, link):
        self.test_update()
        return self.checkers[link].words(self.seen_bits() >> link & 1)

    # management frames
    def mdio_update(self):
        if self.mdio_busy_until is None or time.monotonic() < self.mdio_busy_until:
            return
        self.mdio_busy_until = None
        operation = self.mdio_command >> 26 & 3
        phy = self.mdio_command >> 21 & 0x1F
        register = self.mdio_command >> 16 & 0x1F
        data = self.mdio_command & 0xFFFF
        silent = 0
        if phy not in self.phys:
            if operation == 2:
                data = 0xFFFF
                silent = 1
        elif operation == 1:
            self.phy_write(phy, register, data)
        else:
            data = self.phys[phy].get(register, 0)
        self.mdio_status = silent << 30 | operation << 26 | phy << 21 | register << 16 | data
        self.frames.append((operation, phy, register, data))

    def phy_write(self, phy, register, data):
        table = self.phys[phy]
        if register in PHY_READ_ONLY:
            return
        if register == 0 and data & 0x8000:
            table.clear()
            table.update(PHY_RESET)
            return
        # restart of autonegotiation clears itself
        table[register] = data & ~0x0200 if register == 0 else data

    def mdio_busy(self):
        self.mdio_update()
        return self.mdio_busy_until is not None

    def mdio_finish(self):
        if self.mdio_busy_until is not None:
            self.mdio_busy_until = 0.0
            self.mdio_update()

    # domain resets
    def pulse(self, domain):
        self.reset_count[domain] = (self.reset_count[domain] + 1) & 0xFFFFFFFF
        if domain == 0:
            for address in list(self.counters):
                if not LINK_EYE <= address < LINK_EYE + LINKS:
                    self.counters[address] = 0
            self.core_held = True
            self.spy.core_reset()
        elif domain in (1, 2):
            self.test_update()
            for link in range(4 * (domain - 1), 4 * domain):
                if self.link_up(link):
                    self.counters[LINK_DROPS + link] += 1
                    if self.checkers[link].locked:
                        self.checkers[link].inject(drops=1)
                self.counters[LINK_SCANS + link] += 1
        elif domain == 3:
            self.spy.sdram_reset()
        else:
            # the tile waits for the reply and for the management frame in progress
            self.mdio_finish()
            self.ethernet_reset_due = True

    def end_request(self):
        if self.core_held:
            self.core_held = False
            self.core_ready_at = time.monotonic() + self.core_reset_seconds

    # accesses
    def access(self, kind, address, data, client=None):
        """One word access; returns the status and the read data, or the write data."""
        self.mdio_update()
        if kind == WRITE:
            status = self.write(address, data)
            self.writes[(address, data)] += 1
            self.log.append((client, WRITE, address, data, status))
            return status, data
        status, value = self.read(address)
        return status, value if status == DONE else 0

    def block_read(self, address, words):
        """The bytes of words words from address on; the first failing word ends the read, and
        the words after it are zero."""
        self.mdio_update()
        spy = self.spy
        if SPY <= address and address + words <= SPY + spy.size // 2:
            data, inside = spy.block(2 * (address - SPY), words)
            if inside == words:
                return DONE, data
            return OUT_OF_RANGE, data[:4 * inside] + bytes(4 * (words - inside))
        values = []
        status = DONE
        for word in range(words):
            status, value = self.read((address + word) & 0xFFFFFFFF)
            if status != DONE:
                break
            values.append(value)
        values += [0] * (words - len(values))
        return status, struct.pack(f">{words}I", *values)

    def core_access(self):
        return DONE if self.core_ready() else NOT_READY

    def read(self, address):
        if address == 0x0000:
            return DONE, TILE_ID
        if address == 0x0001:
            return DONE, self.version
        if address == CONTROL:
            return DONE, int(self.run)
        if address == STATUS:
            return DONE, self.status_word()
        if address in self.settings:
            return DONE, self.settings[address]
        if address == MDIO_COMMAND:
            return DONE, self.mdio_command
        if address == MDIO_STATUS:
            return DONE, int(self.mdio_busy_until is not None) << 31 | self.mdio_status
        if address == MDIO_COUNT:
            return DONE, self.mdio_count
        if RESET_COUNT <= address < RESET_COUNT + 5:
            return DONE, self.reset_count[address - RESET_COUNT]
        if LINK_EYE <= address < LINK_EYE + LINKS:
            link = address - LINK_EYE
            return self.core_access(), self.eyes[link].word(self.link_up(link))
        if self.counter(address):
            return self.core_access(), self.counters[address] & 0xFFFFFFFF
        if address == SPY_WRITE:
            return DONE, self.spy.write
        if address == SPY_READ:
            return DONE, self.spy.read
        if self.link_tests() and address == REQUEST_DROPS:
            return DONE, self.request_drops
        if self.link_tests() and address == LINK_TEST:
            return DONE, self.link_test | self.seen_bits() << 16
        if self.link_tests() and TEST_COUNT <= address < TEST_COUNT + 8 * LINKS:
            link, word = divmod(address - TEST_COUNT, 8)
            if word >= TEST_WORDS:
                return NO_REGISTER, 0
            status = self.core_access()
            if status != DONE:
                return status, 0
            # one snapshot store for all links, replaced by a read of word 0 or of another link
            if word == 0 or self.snapshot is None or self.snapshot[0] != link:
                self.snapshot = (link, self.test_words(link))
            return DONE, self.snapshot[1][word]
        if MAP <= address < MAP + 4096:
            return self.core_access(), self.map[address - MAP]
        if PATTERN <= address < PATTERN + 2048:
            status = self.core_access()
            if status == DONE and self.run:
                status = REFUSED
            return status, self.pattern[address - PATTERN]
        if SPY <= address < SPY + self.spy.size // 2:
            half = 2 * (address - SPY)
            if not self.spy.inside(half):
                return OUT_OF_RANGE, 0
            return DONE, self.spy.word(half)
        return NO_REGISTER, 0

    def counter(self, address):
        return (LINK_COUNT <= address < LINK_COUNT + 32 or EVENTS_OUT <= address <= SPY_GAPS
                or RECEIVER_COUNT <= address < RECEIVER_COUNT + 40
                or LINK_SCANS <= address < LINK_DROPS + LINKS)

    def write(self, address, data):
        if address == CONTROL:
            if data & 1 and self.link_tests() and (self.link_test or self.seen_bits()):
                return REFUSED
            if self.run and not data & 1:
                self.drained_at = time.monotonic() + self.drain_seconds
            self.run = bool(data & 1)
            for domain in range(5):
                if data >> (domain + 1) & 1:
                    self.pulse(domain)
            return DONE
        if address in self.settings:
            if self.run:
                return REFUSED
            legal = self.ranges.get(address)
            if legal and not legal[0] <= data <= legal[1]:
                return OUT_OF_RANGE
            if address == 0x0010 and data & 0xFF < PEAK_FLOOR:
                return OUT_OF_RANGE
            self.settings[address] = data & self.masks[address]
            return DONE
        if address == MDIO_COMMAND:
            if self.mdio_busy():
                return FRAME_IN_PROGRESS
            if (data >> 26 & 3) not in (1, 2):
                return OUT_OF_RANGE
            self.mdio_command = data & 0x0FFFFFFF
            self.mdio_busy_until = time.monotonic() + self.mdio_frame_seconds
            self.mdio_count = (self.mdio_count + 1) & 0xFFFFFFFF
            return DONE
        if address == SPY_READ:
            return DONE if self.spy.set_read(data) else OUT_OF_RANGE
        if self.link_tests() and address == LINK_TEST:
            if self.run or self.event_held():
                return REFUSED
            now = time.monotonic()
            self.test_update(now)
            self.link_test = data & 0xFFF
            cutoff = now - self.seen_seconds
            self.test_history = ([entry for entry in self.test_history if entry[0] <= cutoff][-1:]
                                 + [entry for entry in self.test_history if entry[0] > cutoff]
                                 + [(now, self.link_test)])
            for link in range(LINKS):
                if self.link_test >> link & 1:
                    self.checkers[link].clear(now)
            self.test_update(now)
            return DONE
        if MAP <= address < MAP + 4096 or PATTERN <= address < PATTERN + 2048:
            status = self.core_access()
            if status != DONE:
                return status
            if self.run:
                return REFUSED
            if address < PATTERN:
                self.map[address - MAP] = data & 0x1FFF
            else:
                self.pattern[address - PATTERN] = data & 0x1FFF
            return DONE
        return NO_REGISTER
