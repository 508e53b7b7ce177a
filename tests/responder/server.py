import heapq
import random
import select
import socket
import struct
import threading
import time
import zlib
from collections import Counter
from dataclasses import dataclass

from .tile import BLOCK_READ, READ, SPY_GAPS, WRITE, Tile

MAGIC = 0x5254
VERSION = 1
OPEN = 1
TRANSACT = 2
CLOSE = 3
LIMIT = 1472
CLIENTS = 4

NO_SESSION = 1
WRONG_SEQUENCE = 2
MALFORMED = 3

HEADER = struct.Struct(">HBBIIHBB")
OPERATION = struct.Struct(">BBHII")


@dataclass
class Impairment:
    drop: float = 0.0
    duplicate: float = 0.0
    reorder: float = 0.0
    # a reordered datagram is held back for a time in this range, in seconds
    delay: tuple = (0.001, 0.03)


@dataclass
class Entry:
    client: tuple
    session: int
    sequence: int = 0
    crc: int = 0
    cached: bytes = None


def header(command, session, sequence, count=0, status=0):
    return HEADER.pack(MAGIC, VERSION, command | 0x80, session, sequence, count, status, 0)


def parse_operations(body, count):
    """The operations of a request body, or None when the body is malformed."""
    if len(body) % OPERATION.size or len(body) // OPERATION.size != count:
        return None
    operations = []
    reply = HEADER.size
    for offset in range(0, len(body), OPERATION.size):
        kind, _, words, address, data = OPERATION.unpack_from(body, offset)
        if kind in (READ, WRITE):
            if words != 1:
                return None
            reply += OPERATION.size
        elif kind == BLOCK_READ:
            if not 1 <= words <= 256:
                return None
            reply += OPERATION.size + 4 * words
        else:
            return None
        operations.append((kind, words, address, data))
    if reply > LIMIT:
        return None
    return operations


class Responder:
    """The tile's side of the host protocol on a UDP socket of the loopback address.

    A thread serves the socket. Every access to tile and to the client table from outside
    that thread must hold lock. Hooks run in the thread with the lock held: request_hook
    (client, datagram) may return False to lose a request before the tile sees it, and
    reply_hook(client, request, reply) may return False to lose a reply after the request
    ran.
    """

    def __init__(self, tile=None, *, host="127.0.0.1", port=0, seed=1, requests=None, replies=None,
                 session_start=None):
        self.tile = tile or Tile()
        self.requests = requests or Impairment()
        self.replies = replies or Impairment()
        # one generator for each direction, so the fate of the requests follows their order alone
        self.chance = {"request": random.Random(2 * seed), "reply": random.Random(2 * seed + 1)}
        self.session_counter = random.Random(seed).getrandbits(32) if session_start is None else session_start
        self.entries = [None] * CLIENTS
        self.order = []
        self.lock = threading.RLock()
        self.stats = Counter()
        self.executions = Counter()
        self.service_seconds = 0.0
        self.request_hook = None
        self.reply_hook = None
        self.held = []
        self.held_count = 0
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, 1 << 20)
        self.socket.bind((host, port))
        self.socket.setblocking(False)
        self.address = self.socket.getsockname()
        self.stopping = threading.Event()
        self.thread = threading.Thread(target=self.serve, daemon=True)

    @property
    def port(self):
        return self.address[1]

    def start(self):
        self.thread.start()
        return self

    def stop(self):
        self.stopping.set()
        self.thread.join(5)
        self.socket.close()

    def __enter__(self):
        return self.start()

    def __exit__(self, *_):
        self.stop()

    # loop
    def serve(self):
        while not self.stopping.is_set():
            wait = 0.002
            if self.held:
                wait = max(0.0, min(wait, self.held[0][0] - time.monotonic()))
            ready, _, _ = select.select([self.socket], [], [], wait)
            if ready:
                self.receive()
            self.release()
            with self.lock:
                self.spy_run()

    def receive(self):
        for _ in range(64):
            try:
                datagram, client = self.socket.recvfrom(65536)
            except (BlockingIOError, InterruptedError):
                return
            except OSError:
                # an earlier reply to a closed port
                continue
            self.stats["requests received"] += 1
            self.impair("request", datagram, client, self.requests)

    def impair(self, kind, datagram, client, impairment):
        chance = self.chance[kind]
        plural = {"request": "requests", "reply": "replies"}[kind]
        if chance.random() < impairment.drop:
            self.stats[f"{plural} dropped"] += 1
            return
        copies = 1
        if chance.random() < impairment.duplicate:
            copies = 2
            self.stats[f"{plural} duplicated"] += 1
        for _ in range(copies):
            if chance.random() < impairment.reorder:
                self.stats[f"{plural} delayed"] += 1
                due = time.monotonic() + chance.uniform(*impairment.delay)
                self.held_count += 1
                heapq.heappush(self.held, (due, self.held_count, kind, datagram, client))
            else:
                self.deliver(kind, datagram, client)

    def release(self):
        while self.held and self.held[0][0] <= time.monotonic():
            _, _, kind, datagram, client = heapq.heappop(self.held)
            self.deliver(kind, datagram, client)

    def deliver(self, kind, datagram, client):
        if kind == "reply":
            self.stats["replies sent"] += 1
            try:
                self.socket.sendto(datagram, client)
            except OSError:
                self.stats["replies not sent"] += 1
            return
        with self.lock:
            self.spy_run()
            if self.request_hook and self.request_hook(client, datagram) is False:
                self.stats["requests lost by hook"] += 1
                return
            start = time.perf_counter()
            reply = self.handle(datagram, client)
            self.service_seconds += time.perf_counter() - start
            if reply is None:
                return
            if self.reply_hook and self.reply_hook(client, datagram, reply) is False:
                self.stats["replies lost by hook"] += 1
            else:
                self.impair("reply", reply, client, self.replies)
            if self.tile.ethernet_reset_due:
                self.ethernet_reset()

    def spy_run(self):
        skipped = self.tile.spy.run()
        if skipped:
            self.tile.counters[SPY_GAPS] += skipped

    # client table
    def entry_of(self, client):
        for index, entry in enumerate(self.entries):
            if entry and entry.client == client:
                return index
        return None

    def touch(self, index):
        if index in self.order:
            self.order.remove(index)
        self.order.append(index)

    def ethernet_reset(self):
        self.tile.ethernet_reset_due = False
        self.entries = [None] * CLIENTS
        self.order = []
        self.stats["ethernet resets"] += 1

    # requests
    def handle(self, datagram, client):
        """The reply to one request, or None when the tile would not answer it."""
        if len(datagram) < 2 or datagram[0] << 8 | datagram[1] != MAGIC:
            self.stats["ignored"] += 1
            return None
        fields = HEADER.unpack(datagram[:HEADER.size].ljust(HEADER.size, b"\0"))
        _, version, command, session, sequence, count, _, _ = fields
        # a longer datagram cannot reach the tile unfragmented, and the tile takes no fragments
        if len(datagram) > LIMIT:
            self.stats["ignored"] += 1
            return None
        if len(datagram) < HEADER.size or version != VERSION or command not in (1, 2, 3):
            self.stats["malformed"] += 1
            return header(command & 0x7F, session, sequence, status=MALFORMED)

        index = self.entry_of(client)
        if command == OPEN:
            return self.open(client, index)
        entry = self.entries[index] if index is not None else None
        if entry is None or entry.session != session:
            self.stats["no session"] += 1
            return header(command, session, sequence, status=NO_SESSION)
        if command == CLOSE:
            self.entries[index] = None
            self.order.remove(index)
            self.stats["closed"] += 1
            return header(CLOSE, session, sequence)

        # sequence table
        self.touch(index)
        body = datagram[HEADER.size:]
        crc = zlib.crc32(body)
        if entry.cached is not None and sequence == entry.sequence and crc == entry.crc:
            self.stats["replayed"] += 1
            return entry.cached
        expected = (entry.sequence + 1) & 0xFFFFFFFF
        if sequence != expected:
            self.stats["wrong sequence"] += 1
            return header(TRANSACT, session, expected, status=WRONG_SEQUENCE)
        operations = parse_operations(body, count)
        if operations is None:
            self.stats["malformed"] += 1
            return header(TRANSACT, session, sequence, status=MALFORMED)

        reply = header(TRANSACT, session, sequence, len(operations)) + self.execute(operations, client)
        self.tile.end_request()
        entry.sequence = sequence
        entry.crc = crc
        entry.cached = reply
        self.executions[(client, session, sequence)] += 1
        self.stats["executed"] += 1
        return reply

    def open(self, client, index):
        if index is None:
            free = [i for i, entry in enumerate(self.entries) if entry is None]
            index = free[0] if free else self.order[0]
            if not free:
                self.stats["entries replaced"] += 1
        session = self.session_counter
        self.session_counter = (self.session_counter + 1) & 0xFFFFFFFF
        self.entries[index] = Entry(client, session)
        self.touch(index)
        self.stats["opened"] += 1
        return header(OPEN, session, 0)

    def execute(self, operations, client):
        parts = []
        for kind, words, address, data in operations:
            if kind == BLOCK_READ:
                status, values = self.tile.block_read(address, words)
                parts.append(OPERATION.pack(kind, status, words, address, data))
                parts.append(values)
            else:
                status, value = self.tile.access(kind, address, data, client)
                parts.append(OPERATION.pack(kind, status, 1, address, value))
        return b"".join(parts)

    # access from a test
    def client_entries(self):
        with self.lock:
            return [(entry.client, entry.session, entry.sequence) if entry else None for entry in self.entries]
