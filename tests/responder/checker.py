import time

CHARACTERS_WRAP = 1 << 40
ERRORS_LIMIT = (1 << 32) - 1
EVENTS_LIMIT = (1 << 16) - 1

# data characters checked per second on a 240 Mb/s link: 31 of every 32 characters
DATA_RATE = 24e6 * 31 / 32


class Checker:
    """Pattern checker of one input link, whose characters advance with time while it is locked.

    characters is the count without its wrap, so a test can compare it with what a host
    extends from the 40-bit register. Tests add errors with inject(), and start_characters
    lets a test begin near the wrap.
    """

    def __init__(self, rate=DATA_RATE):
        self.rate = rate
        self.pattern = True
        self.start_characters = 0
        self.characters = 0
        self.fraction = 0.0
        self.bit_errors = 0
        self.losses = 0
        self.drops = 0
        self.locked = False
        self.since = None

    def clear(self, now=None):
        now = time.monotonic() if now is None else now
        self.characters = self.start_characters
        self.fraction = 0.0
        self.bit_errors = self.losses = self.drops = 0
        if self.since is not None:
            self.since = now

    def update(self, checking, now=None):
        now = time.monotonic() if now is None else now
        if self.since is not None:
            self.fraction += self.rate * (now - self.since)
            whole = int(self.fraction)
            self.characters += whole
            self.fraction -= whole
        self.since = now if checking else None
        self.locked = checking

    def inject(self, bit_errors=0, losses=0, drops=0):
        self.bit_errors = min(self.bit_errors + bit_errors, ERRORS_LIMIT)
        self.losses = min(self.losses + losses, EVENTS_LIMIT)
        self.drops = min(self.drops + drops, EVENTS_LIMIT)

    def words(self, seen):
        characters = self.characters % CHARACTERS_WRAP
        return [characters & 0xFFFFFFFF, characters >> 32, self.bit_errors, self.losses, self.drops,
                int(self.locked) | int(seen) << 1]
