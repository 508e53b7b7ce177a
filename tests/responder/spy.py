import struct
import time
from collections import deque

RING_BITS = 24
GAP = 0xB0000000
RESET_MARKER = GAP


def frame_record(link, event, hits):
    return [0xA0000000 | (link & 7) << 24 | (event & 0xFFFF) << 8 | len(hits)] + [hit & 0xFFFFFFFF for hit in hits]


class SpyRing:
    """Ring of 16-bit SDRAM words holding 32-bit spy words, with the tap's writer.

    Records are published whole, so SPY_WRITE always lies on a record boundary. The words
    that every record put into the ring are kept in order in written, and the ranges that an
    SDRAM reset threw away unread in discarded, so expected() is what a perfect drain holds.
    """

    def __init__(self, ring_bits=RING_BITS):
        self.size = 1 << ring_bits
        # two bytes for each 16-bit word, a 32-bit word most significant half first
        self.data = bytearray(2 * self.size)
        self.write = 0
        self.read = 0
        self.pending = deque()
        self.stream = None
        self.rate = None
        self.budget = 0.0
        self.last_tick = time.monotonic()
        self.skipped = 0
        self.marker_due = False
        self.written = []
        self.discarded = []
        self.skipped_total = 0

    # pointers
    def unread(self):
        return (self.write - self.read) % self.size

    def inside(self, address):
        return (address - self.read) % self.size < self.unread()

    def set_read(self, value):
        value &= self.size - 1
        if (value - self.read) % self.size > self.unread():
            return False
        self.read = value
        return True

    def sdram_reset(self):
        lost = self.unread() // 2
        if lost:
            self.discarded.append((len(self.written) - lost, len(self.written)))
        self.read = self.write
        self.marker_due = True

    def core_reset(self):
        self.marker_due = True

    def word(self, address):
        offset = 2 * (address % self.size & ~1)
        return int.from_bytes(self.data[offset:offset + 4], "big")

    def block(self, address, words):
        """The bytes of words 32-bit words from an even address, and how many lie unread."""
        inside = 0
        start = (address - self.read) % self.size
        unread = self.unread()
        if start < unread:
            inside = min(words, (unread - start) // 2)
        offset = 2 * (address % self.size)
        end = offset + 4 * words
        if end <= len(self.data):
            return bytes(self.data[offset:end]), inside
        return bytes(self.data[offset:]) + bytes(self.data[:end - len(self.data)]), inside

    # writer
    def append(self, records):
        self.pending.extend(list(record) for record in records)

    def feed(self, stream, words_per_second=None):
        self.stream = iter(stream)
        self.rate = words_per_second
        self.budget = 0.0
        self.last_tick = time.monotonic()

    def room(self, count):
        return self.unread() + 2 * count <= self.size - 2

    def put(self, record):
        for word in record:
            self.data[2 * self.write:2 * self.write + 4] = struct.pack(">I", word)
            self.write = (self.write + 2) % self.size
        self.written.extend(record)

    def run(self, limit=None):
        """Copy waiting records into the ring and return the number of frames skipped."""
        now = time.monotonic()
        if self.rate is not None:
            self.budget = min(self.budget + (now - self.last_tick) * self.rate, max(self.rate * 0.01, 512))
        self.last_tick = now
        skipped = 0

        # reset marker first
        if self.marker_due and self.room(1):
            self.put([RESET_MARKER])
            self.marker_due = False

        while True:
            if not self.pending and self.stream is not None:
                if self.rate is not None and self.budget <= 0:
                    break
                record = next(self.stream, None)
                if record is None:
                    self.stream = None
                    break
                self.pending.append(list(record))
                if self.rate is not None:
                    self.budget -= len(record)
            if self.marker_due:
                break
            if not self.pending:
                # frames skipped while the ring was full
                if self.skipped and self.room(1):
                    self.put([GAP | min(self.skipped, 0xFFFF)])
                    self.skipped -= min(self.skipped, 0xFFFF)
                    continue
                break

            record = self.pending.popleft()
            marker = [GAP | min(self.skipped, 0xFFFF)] if self.skipped else []
            if self.room(len(marker) + len(record)):
                self.put(marker + record)
                self.skipped -= min(self.skipped, 0xFFFF)
            else:
                self.skipped += 1
                self.skipped_total += 1
                skipped += 1

            if limit is not None:
                limit -= 1
                if limit <= 0:
                    break
        return skipped

    def expected(self):
        """The written words less those that an SDRAM reset discarded unread."""
        words = []
        start = 0
        for begin, end in self.discarded:
            words.extend(self.written[start:begin])
            start = end
        words.extend(self.written[start:])
        return words
