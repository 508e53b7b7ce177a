import socket
import struct
import time
import zlib

import pytest

from responder import Eye, Impairment, Responder, Tile, frame_record
from responder.server import HEADER, OPERATION

OPEN, TRANSACT, CLOSE = 1, 2, 3
READ, WRITE, BLOCK = 1, 2, 3

ID = 0x0000
CONTROL = 0x0002
STATUS = 0x0003
PEAK_THRESHOLD = 0x0010
RING_THRESHOLD = 0x0011
SPY_CONTROL = 0x0018
RANK_BAND = 0x0019
SHARE_BAND = 0x001A
REPORT_THRESHOLD = 0x001B
MDIO_COMMAND = 0x0030
MDIO_STATUS = 0x0031
MDIO_COUNT = 0x0032
REQUEST_DROPS = 0x0033
LINK_TEST = 0x0034
RESET_COUNT = 0x0038
LINK_COUNT = 0x0100
LINK_EYE = 0x0168
LINK_SCANS = 0x0170
LINK_DROPS = 0x0178
TEST_COUNT = 0x0180
SPY_WRITE = 0x0200
SPY_READ = 0x0201
MAP = 0x1000
PATTERN = 0x2000
SPY = 0x01000000


def request(command, session, sequence, operations=(), count=None, version=1):
    body = b"".join(OPERATION.pack(kind, 0, words, address, data) for kind, words, address, data in operations)
    count = len(operations) if count is None else count
    return HEADER.pack(0x5254, version, command, session, sequence, count, 0, 0) + body


def read(address):
    return (READ, 1, address, 0)


def write(address, value):
    return (WRITE, 1, address, value)


def block(address, words):
    return (BLOCK, words, address, 0)


class Reply:
    def __init__(self, datagram):
        self.raw = datagram
        (self.magic, self.version, self.command, self.session, self.sequence, self.count, self.status,
         _) = HEADER.unpack_from(datagram)
        self.results = []
        offset = HEADER.size
        for _ in range(self.count):
            kind, status, words, address, data = OPERATION.unpack_from(datagram, offset)
            offset += OPERATION.size
            values = []
            if kind == BLOCK:
                values = list(struct.unpack_from(f">{words}I", datagram, offset))
                offset += 4 * words
            self.results.append((kind, status, words, address, data, values))
        assert offset == len(datagram)

    def data(self, index):
        return self.results[index][4]

    def op_status(self, index):
        return self.results[index][1]


class Wire:
    """A raw client socket that speaks the protocol byte by byte."""

    def __init__(self, responder):
        self.target = responder.address
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.socket.settimeout(1.0)
        self.session = None
        self.sequence = 0

    @property
    def address(self):
        return self.socket.getsockname()

    def send(self, datagram):
        self.socket.sendto(datagram, self.target)

    def receive(self, timeout=1.0):
        self.socket.settimeout(timeout)
        try:
            return self.socket.recv(65536)
        except socket.timeout:
            return None

    def exchange(self, datagram):
        self.send(datagram)
        answer = self.receive()
        assert answer is not None, "no reply"
        return Reply(answer)

    def open(self):
        reply = self.exchange(request(OPEN, 0, 0))
        assert reply.command == 0x81 and reply.status == 0 and reply.sequence == 0
        self.session = reply.session
        self.sequence = 0
        return reply

    def transact(self, operations):
        self.sequence += 1
        reply = self.exchange(request(TRANSACT, self.session, self.sequence, operations))
        assert reply.status == 0, f"status {reply.status}"
        return reply

    def close(self):
        self.socket.close()


@pytest.fixture
def responder():
    with Responder(Tile(ring_bits=16)) as running:
        yield running


@pytest.fixture
def wires(responder):
    made = []

    def make():
        made.append(Wire(responder))
        return made[-1]

    yield make
    for wire in made:
        wire.close()


# session and sequence table
def test_open_gives_new_session_and_sequence_zero(responder, wires):
    first, second = wires(), wires()
    one = first.open()
    two = second.open()
    again = first.open()
    assert one.count == 0 and len(one.raw) == 16
    assert len({one.session, two.session, again.session}) == 3
    assert responder.stats["opened"] == 3


def test_no_entry_refused(responder, wires):
    wire = wires()
    reply = wire.exchange(request(TRANSACT, 1234, 1, [write(RING_THRESHOLD, 9)]))
    assert reply.command == 0x82 and reply.status == 1 and reply.count == 0
    assert reply.session == 1234 and reply.sequence == 1
    assert responder.tile.writes[(RING_THRESHOLD, 9)] == 0


def test_other_session_refused(responder, wires):
    wire = wires()
    wire.open()
    reply = wire.exchange(request(TRANSACT, (wire.session + 1) & 0xFFFFFFFF, 1, [write(RING_THRESHOLD, 9)]))
    assert reply.status == 1 and reply.count == 0
    assert responder.tile.writes[(RING_THRESHOLD, 9)] == 0
    assert wire.transact([read(RING_THRESHOLD)]).data(0) == 6


def test_next_sequence_executed_and_cached(responder, wires):
    wire = wires()
    wire.open()
    reply = wire.transact([write(RING_THRESHOLD, 9), read(RING_THRESHOLD), read(ID)])
    assert reply.command == 0x82 and reply.sequence == 1 and reply.count == 3
    assert [r[1] for r in reply.results] == [0, 0, 0]
    assert reply.data(0) == 9 and reply.data(1) == 9 and reply.data(2) == 0x52494348
    assert responder.executions[(wire.address, wire.session, 1)] == 1
    entry = [e for e in responder.entries if e][0]
    assert entry.sequence == 1 and entry.cached == reply.raw
    assert entry.crc == zlib.crc32(request(TRANSACT, 0, 0, [write(RING_THRESHOLD, 9), read(RING_THRESHOLD),
                                                          read(ID)])[16:])


def test_same_sequence_same_crc_replayed_not_executed(responder, wires):
    wire = wires()
    wire.open()
    operations = [write(MAP + 5, 0x1ABC), read(MAP + 5)]
    first = wire.transact(operations)
    for _ in range(3):
        again = wire.exchange(request(TRANSACT, wire.session, 1, operations))
        assert again.raw == first.raw
    assert responder.tile.writes[(MAP + 5, 0x1ABC)] == 1
    assert responder.executions[(wire.address, wire.session, 1)] == 1
    assert responder.stats["replayed"] == 3


def test_same_sequence_other_crc_refused(responder, wires):
    wire = wires()
    wire.open()
    wire.transact([write(RING_THRESHOLD, 9)])
    reply = wire.exchange(request(TRANSACT, wire.session, 1, [write(RING_THRESHOLD, 10)]))
    assert reply.status == 2 and reply.sequence == 2 and reply.count == 0
    assert responder.tile.writes[(RING_THRESHOLD, 10)] == 0
    assert wire.transact([read(RING_THRESHOLD)]).data(0) == 9


@pytest.mark.parametrize("offset", [2, 3, 0x7FFFFFFF, -1, -2])
def test_other_sequence_refused_with_next(responder, wires, offset):
    wire = wires()
    wire.open()
    wire.transact([read(ID)])
    wire.transact([read(ID)])
    reply = wire.exchange(request(TRANSACT, wire.session, (2 + offset) & 0xFFFFFFFF, [write(RING_THRESHOLD, 7)]))
    assert reply.status == 2 and reply.sequence == 3 and reply.count == 0
    assert responder.tile.writes[(RING_THRESHOLD, 7)] == 0


def test_delayed_copy_of_older_request_refused(responder, wires):
    wire = wires()
    wire.open()
    older = request(TRANSACT, wire.session, 1, [write(MAP + 1, 1)])
    wire.exchange(older)
    wire.sequence = 1
    wire.transact([write(MAP + 1, 2)])
    reply = wire.exchange(older)
    assert reply.status == 2 and reply.sequence == 3
    assert responder.tile.writes[(MAP + 1, 1)] == 1 and responder.tile.map[1] == 2


def test_sequence_zero_after_open_has_no_cached_reply(responder, wires):
    wire = wires()
    wire.open()
    reply = wire.exchange(request(TRANSACT, wire.session, 0, []))
    assert reply.status == 2 and reply.sequence == 1


def test_sequence_wraps(responder, wires):
    wire = wires()
    wire.open()
    with responder.lock:
        [entry for entry in responder.entries if entry][0].sequence = 0xFFFFFFFF
    reply = wire.exchange(request(TRANSACT, wire.session, 0, [read(ID)]))
    assert reply.status == 0 and reply.sequence == 0


def test_close_frees_entry(responder, wires):
    wire = wires()
    wire.open()
    wire.transact([read(ID)])
    reply = wire.exchange(request(CLOSE, wire.session, 0))
    assert reply.command == 0x83 and reply.status == 0
    assert responder.entries == [None] * 4
    assert wire.exchange(request(TRANSACT, wire.session, 2, [read(ID)])).status == 1
    assert wire.exchange(request(CLOSE, wire.session, 0)).status == 1


def test_restarted_client_never_gets_old_reply(responder, wires):
    wire = wires()
    wire.open()
    old = wire.session
    first = wire.transact([write(PEAK_THRESHOLD, 12)])
    wire.open()
    assert wire.session != old
    reply = wire.exchange(request(TRANSACT, wire.session, 1, [write(PEAK_THRESHOLD, 12)]))
    assert reply.status == 0 and reply.raw != first.raw and reply.session == wire.session
    assert responder.tile.writes[(PEAK_THRESHOLD, 12)] == 2
    assert wire.exchange(request(TRANSACT, old, 1, [write(PEAK_THRESHOLD, 12)])).status == 1


def test_fifth_client_replaces_least_recently_used(responder, wires):
    clients = [wires() for _ in range(5)]
    for wire in clients[:4]:
        wire.open()
    for index in (1, 2, 3, 0, 2):
        clients[index].transact([read(ID)])
    clients[4].open()
    assert responder.stats["entries replaced"] == 1
    assert clients[1].exchange(request(TRANSACT, clients[1].session, 2, [read(ID)])).status == 1
    for index in (0, 2, 3, 4):
        assert clients[index].transact([read(ID)]).status == 0
    clients[1].open()
    assert clients[0].exchange(request(TRANSACT, clients[0].session, 3, [read(ID)])).status == 1


def test_refused_requests_do_not_touch_entry(responder, wires):
    clients = [wires() for _ in range(5)]
    for wire in clients[:4]:
        wire.open()
    # a request of another session from entry 0's address moves nothing
    clients[0].exchange(request(TRANSACT, clients[0].session ^ 1, 1, [read(ID)]))
    clients[4].open()
    assert clients[0].exchange(request(TRANSACT, clients[0].session, 1, [read(ID)])).status == 1
    assert clients[1].transact([read(ID)]).status == 0


# sizes
def test_request_over_limit_dropped(responder, wires):
    wire = wires()
    wire.open()
    datagram = request(TRANSACT, wire.session, 1, [write(MAP + i, i) for i in range(121)])
    assert len(datagram) == 1468
    longest = datagram + b"\0" * 4
    reply = wire.exchange(longest)
    assert reply.status == 3
    over = request(TRANSACT, wire.session, 1, [write(MAP + i, i) for i in range(122)])
    assert len(over) == 1480
    wire.send(over)
    assert wire.receive() is None
    assert sum(responder.tile.writes.values()) == 0
    reply = wire.exchange(datagram)
    assert reply.status == 0 and reply.count == 121
    assert sum(responder.tile.writes.values()) == 121


@pytest.mark.parametrize("words, status", [((256, 102), 0), ((256, 103), 3), ((257,), 3), ((0,), 3),
                                           ((256,) * 6, 3), ((256, 100), 0)])
def test_reply_limit(responder, wires, words, status):
    wire = wires()
    wire.open()
    reply = wire.exchange(request(TRANSACT, wire.session, 1, [block(MAP, count) for count in words]))
    assert reply.status == status
    if status == 0:
        assert len(reply.raw) == 16 + sum(12 + 4 * count for count in words)
        assert len(reply.raw) <= 1472
    else:
        assert len(reply.raw) == 16 and reply.sequence == 1


def test_malformed_bodies_not_executed_and_sequence_kept(responder, wires):
    wire = wires()
    wire.open()
    good = request(TRANSACT, wire.session, 1, [write(RING_THRESHOLD, 9)])
    cases = [
        request(TRANSACT, wire.session, 1, [(7, 1, RING_THRESHOLD, 9)]),
        request(TRANSACT, wire.session, 1, [(READ, 2, RING_THRESHOLD, 0)]),
        request(TRANSACT, wire.session, 1, [(WRITE, 0, RING_THRESHOLD, 9)]),
        request(TRANSACT, wire.session, 1, [write(RING_THRESHOLD, 9)], count=2),
        request(TRANSACT, wire.session, 1, [write(RING_THRESHOLD, 9)], count=0),
        good + b"\0",
        good[:-1],
    ]
    for datagram in cases:
        reply = wire.exchange(datagram)
        assert reply.status == 3 and reply.count == 0 and reply.sequence == 1
    assert responder.tile.writes[(RING_THRESHOLD, 9)] == 0
    assert wire.exchange(good).status == 0


def test_malformed_headers(responder, wires):
    wire = wires()
    wire.open()
    assert wire.exchange(request(TRANSACT, wire.session, 1, [read(ID)], version=2)).status == 3
    assert wire.exchange(request(4, wire.session, 1, [read(ID)])).status == 3
    assert wire.exchange(request(0, wire.session, 1, [read(ID)])).status == 3
    short = wire.exchange(request(TRANSACT, wire.session, 1)[:12])
    assert short.status == 3 and short.command == 0x82
    wire.send(b"\x52\x55" + request(TRANSACT, wire.session, 1, [read(ID)])[2:])
    assert wire.receive(0.2) is None
    assert wire.transact([read(ID)]).sequence == 1


# registers
def test_identity_and_status(responder, wires):
    wire = wires()
    wire.open()
    reply = wire.transact([read(ID), read(0x0001), read(STATUS), read(CONTROL)])
    assert reply.data(0) == 0x52494348 and reply.data(1) == 0x00020300
    assert reply.data(2) & 1 and reply.data(2) >> 8 & 0xFF == 0xFF and reply.data(3) == 0
    assert not reply.data(2) >> 24 & 1


def test_settings_ranges_and_run(responder, wires):
    wire = wires()
    wire.open()
    reply = wire.transact([write(PEAK_THRESHOLD, 4), write(PEAK_THRESHOLD, 5), read(PEAK_THRESHOLD),
                           write(RANK_BAND, 64), write(RANK_BAND, 0), write(RANK_BAND, 0x100 | 16),
                           write(RANK_BAND, 63), write(SHARE_BAND, 16), write(SHARE_BAND, 15),
                           write(REPORT_THRESHOLD, 129), write(REPORT_THRESHOLD, 128), write(0x001C, 1)])
    assert [r[1] for r in reply.results] == [4, 0, 0, 4, 4, 4, 0, 4, 0, 4, 0, 3]
    assert reply.data(2) == 5
    reply = wire.transact([write(CONTROL, 1), write(PEAK_THRESHOLD, 3), write(RANK_BAND, 64), write(MAP + 9, 5),
                           read(PATTERN + 3), read(MAP + 9), write(SPY_CONTROL, 1), write(MDIO_COMMAND, 0x0A210000),
                           write(CONTROL, 0), write(RANK_BAND, 20)])
    assert [r[1] for r in reply.results] == [0, 2, 2, 2, 2, 0, 2, 0, 0, 0]


def test_read_only_and_missing_addresses(responder, wires):
    wire = wires()
    wire.open()
    reply = wire.transact([write(ID, 1), write(MDIO_STATUS, 1), write(MDIO_COUNT, 1), write(RESET_COUNT, 1),
                           write(LINK_EYE, 1), write(LINK_SCANS + 7, 1), write(LINK_DROPS, 1),
                           write(LINK_COUNT, 1), write(SPY_WRITE, 0), write(REQUEST_DROPS, 0),
                           write(TEST_COUNT, 0), write(TEST_COUNT + 61, 0), read(0x003D), read(0x0035),
                           read(TEST_COUNT + 6), read(TEST_COUNT + 7), read(TEST_COUNT + 63), read(0x01C0),
                           read(0x01FF), read(LINK_DROPS + 7), read(REQUEST_DROPS), read(TEST_COUNT + 61)])
    assert [r[1] for r in reply.results] == [3] * 19 + [0] * 3


def test_reset_pulses_counted_in_same_request(responder, wires):
    wire = wires()
    wire.open()
    reply = wire.transact([read(RESET_COUNT + d) for d in range(5)]
                          + [write(CONTROL, 0x1F)]
                          + [read(RESET_COUNT + d) for d in range(5)]
                          + [read(MAP), read(CONTROL)])
    assert [reply.data(i) for i in range(5)] == [0] * 5
    assert [reply.data(6 + i) for i in range(5)] == [1, 1, 1, 1, 0]
    # the core is not ready for the rest of the request, run kept
    assert reply.op_status(11) == 1 and reply.data(12) == 1
    assert wire.transact([read(MAP)]).op_status(0) == 0


def test_core_reset_clears_counters_keeps_eyes(wires):
    eyes = [Eye() for _ in range(7)] + [Eye(outcome=2)]
    with Responder(Tile(eyes=eyes, core_reset_seconds=0.05)) as responder:
        wire = Wire(responder)
        wire.open()
        responder.tile.counters[LINK_COUNT + 3] = 77
        reply = wire.transact([read(LINK_EYE), read(LINK_EYE + 7), read(LINK_SCANS), read(LINK_COUNT + 3)])
        assert reply.data(0) == 1 << 31 | 1 << 29 | 41 << 21 | 78 << 14 | 38 << 7 | 58
        assert reply.data(1) == 2 << 29 and reply.data(2) == 1 and reply.data(3) == 77
        reply = wire.transact([write(CONTROL, 0x02), read(LINK_EYE)])
        assert reply.op_status(1) == 1
        assert wire.transact([read(LINK_EYE)]).op_status(0) == 1
        time.sleep(0.06)
        reply = wire.transact([read(LINK_EYE), read(LINK_SCANS), read(LINK_COUNT + 3), read(STATUS)])
        assert reply.data(0) >> 29 == 0b101 and reply.data(1) == 0 and reply.data(2) == 0
        assert reply.data(3) & 1
        wire.close()


def test_link_reset_counts_scan_and_drop(responder, wires):
    wire = wires()
    wire.open()
    reply = wire.transact([write(CONTROL, 0x08)] + [read(LINK_SCANS + i) for i in range(8)]
                          + [read(LINK_DROPS + i) for i in range(8)])
    assert [reply.data(1 + i) for i in range(8)] == [1] * 4 + [2] * 4
    assert [reply.data(9 + i) for i in range(8)] == [0] * 4 + [1] * 4


def test_mdio_frames(wires):
    with Responder(Tile(mdio_frame_seconds=0.05, phys=(1,))) as responder:
        wire = Wire(responder)
        wire.open()
        command = 1 << 26 | 1 << 21 | 0 << 16 | 0x1340
        reply = wire.transact([read(MDIO_COUNT), write(MDIO_COMMAND, command | 0xF0000000), read(MDIO_COUNT),
                               read(MDIO_STATUS), write(MDIO_COMMAND, 2 << 26), read(MDIO_COMMAND)])
        assert reply.data(0) == 0 and reply.op_status(1) == 0 and reply.data(2) == 1
        assert reply.data(3) >> 31 == 1 and reply.op_status(4) == 5 and reply.data(5) == command
        time.sleep(0.06)
        reply = wire.transact([read(MDIO_STATUS), write(MDIO_COMMAND, 0), write(MDIO_COMMAND, 3 << 26),
                               read(MDIO_COUNT)])
        assert reply.data(0) == command and reply.op_status(1) == 4 and reply.op_status(2) == 4
        assert reply.data(3) == 1
        assert responder.tile.phys[1][0] == 0x1140 and responder.tile.frames[-1][3] == 0x1340
        wire.transact([write(MDIO_COMMAND, 2 << 26 | 7 << 21 | 1 << 16)])
        time.sleep(0.06)
        status = wire.transact([read(MDIO_STATUS)]).data(0)
        assert status == 1 << 30 | 2 << 26 | 7 << 21 | 1 << 16 | 0xFFFF
        wire.transact([write(MDIO_COMMAND, 2 << 26 | 1 << 21 | 2 << 16)])
        time.sleep(0.06)
        assert wire.transact([read(MDIO_STATUS)]).data(0) == 2 << 26 | 1 << 21 | 2 << 16 | 0x0141
        wire.close()


def test_ethernet_reset_after_reply(responder, wires):
    first, second = wires(), wires()
    first.open()
    second.open()
    reply = first.transact([write(CONTROL, 0x20), read(RESET_COUNT + 4)])
    assert reply.status == 0 and reply.data(1) == 1
    assert first.exchange(request(TRANSACT, first.session, 2, [read(ID)])).status == 1
    assert second.exchange(request(TRANSACT, second.session, 1, [read(ID)])).status == 1


# link test
def test_link_test_accepted_only_with_run_off_and_no_event(wires):
    with Responder(Tile(drain_seconds=0.05)) as responder:
        wire = Wire(responder)
        wire.open()
        reply = wire.transact([write(CONTROL, 1), write(LINK_TEST, 0x101), read(LINK_TEST), write(CONTROL, 0),
                               read(STATUS), write(LINK_TEST, 0x101), read(LINK_TEST)])
        assert [reply.op_status(i) for i in range(7)] == [0, 2, 0, 0, 0, 2, 0]
        assert reply.data(2) == 0 and reply.data(4) >> 24 & 1 and reply.data(6) == 0
        time.sleep(0.06)
        reply = wire.transact([read(STATUS), write(LINK_TEST, 0xFFFF_F101), read(LINK_TEST)])
        assert not reply.data(0) >> 24 & 1 and reply.op_status(1) == 0 and reply.data(2) == 0x0101_0101
        with responder.lock:
            responder.tile.held = True
        reply = wire.transact([read(STATUS), write(LINK_TEST, 0), read(LINK_TEST)])
        assert reply.data(0) >> 24 & 1 and reply.op_status(1) == 2 and reply.data(2) == 0x0101_0101
        wire.close()


def test_run_start_refused_while_a_test_bit_is_set_or_seen(wires):
    with Responder(Tile(seen_seconds=0.05)) as responder:
        wire = Wire(responder)
        wire.open()
        reply = wire.transact([write(LINK_TEST, 0x800), read(LINK_TEST), write(CONTROL, 1), read(CONTROL)])
        assert reply.data(1) == 0x800 and reply.op_status(2) == 2 and reply.data(3) == 0
        time.sleep(0.06)
        reply = wire.transact([read(LINK_TEST), write(LINK_TEST, 0), read(LINK_TEST), write(CONTROL, 0x09),
                               read(CONTROL), read(RESET_COUNT + 2)])
        assert reply.data(0) == 0x0800_0800 and reply.data(2) == 0x0800_0000
        # the refused write starts no reset either
        assert reply.op_status(3) == 2 and reply.data(4) == 0 and reply.data(5) == 0
        time.sleep(0.06)
        reply = wire.transact([read(LINK_TEST), write(CONTROL, 1), read(CONTROL)])
        assert reply.data(0) == 0 and reply.op_status(1) == 0 and reply.data(2) == 1
        wire.close()


def test_counts_advance_and_start_again_at_a_setting_write(responder, wires):
    wire = wires()
    wire.open()
    with responder.lock:
        responder.tile.checkers[2].rate = 1e6
    wire.transact([write(LINK_TEST, 1 << 2)])
    time.sleep(0.05)
    with responder.lock:
        responder.tile.checkers[2].inject(bit_errors=7, losses=1)
    time.sleep(0.05)
    first = wire.transact([block(TEST_COUNT + 16, 6), block(TEST_COUNT, 6)]).results
    assert 50_000 <= first[0][5][0] <= 1_000_000 and first[0][5][1:] == [0, 7, 1, 0, 3]
    # an unused link neither locks nor sees its bit
    assert first[1][5] == [0] * 6
    time.sleep(0.05)
    second = wire.transact([block(TEST_COUNT + 16, 6)]).results[0][5]
    assert second[0] >= first[0][5][0] + 40_000
    reply = wire.transact([write(LINK_TEST, 1 << 2), block(TEST_COUNT + 16, 6)])
    assert reply.results[1][5][0] < 10_000 and reply.results[1][5][2:] == [0, 0, 0, 3]


def test_counts_kept_after_the_bit_clears_and_through_a_core_reset(wires):
    with Responder(Tile(core_reset_seconds=0.02)) as responder:
        wire = Wire(responder)
        wire.open()
        wire.transact([write(LINK_TEST, 0x10)])
        time.sleep(0.03)
        with responder.lock:
            responder.tile.checkers[4].inject(bit_errors=2)
        stopped = wire.transact([write(LINK_TEST, 0), block(TEST_COUNT + 32, 6)]).results[1][5]
        assert stopped[0] > 0 and stopped[2] == 2 and stopped[5] == 0
        time.sleep(0.03)
        assert wire.transact([block(TEST_COUNT + 32, 6)]).results[0][5] == stopped
        reply = wire.transact([write(CONTROL, 0x02), read(TEST_COUNT + 32)])
        assert reply.op_status(1) == 1
        time.sleep(0.03)
        assert wire.transact([block(TEST_COUNT + 32, 6)]).results[0][5] == stopped
        wire.close()


def test_snapshot_taken_by_word_zero_or_by_another_link(responder, wires):
    wire = wires()
    wire.open()
    wire.transact([write(LINK_TEST, 0x03)])
    time.sleep(0.02)
    reply = wire.transact([read(TEST_COUNT), read(TEST_COUNT + 2)])
    with responder.lock:
        responder.tile.checkers[0].inject(bit_errors=5)
        responder.tile.checkers[1].inject(bit_errors=9)
    # words 1 to 5 of the same link come from the snapshot, those of another link take a new one
    reply = wire.transact([read(TEST_COUNT + 2), read(TEST_COUNT + 8 + 2), read(TEST_COUNT + 2), read(TEST_COUNT),
                           read(TEST_COUNT + 2)])
    assert [reply.data(i) for i in range(5)][:3] == [0, 9, 5] and reply.data(4) == 5


def test_characters_wrap_at_forty_bits(responder, wires):
    wire = wires()
    wire.open()
    with responder.lock:
        responder.tile.checkers[0].start_characters = (1 << 40) - 1000
        responder.tile.checkers[0].rate = 1e6
    wire.transact([write(LINK_TEST, 0x01)])
    words = wire.transact([block(TEST_COUNT, 2)]).results[0][5]
    assert words[1] == 0xFF and words[0] >= 0xFFFFFFFF - 1000
    time.sleep(0.02)
    words = wire.transact([block(TEST_COUNT, 2)]).results[0][5]
    assert words[1] == 0 and 10_000 < words[0] < 100_000
    assert responder.tile.checkers[0].characters >= 1 << 40


def test_lane_looped_into_a_link_and_link_drops(responder, wires):
    wire = wires()
    wire.open()
    with responder.lock:
        responder.tile.loops = {1: 5}
    wire.transact([write(LINK_TEST, 1 << 5)])
    time.sleep(0.02)
    assert wire.transact([block(TEST_COUNT + 40, 6)]).results[0][5] == [0, 0, 0, 0, 0, 2]
    wire.transact([write(LINK_TEST, 1 << 5 | 1 << 9)])
    time.sleep(0.02)
    words = wire.transact([write(CONTROL, 0x08), block(TEST_COUNT + 40, 6)]).results[1][5]
    assert words[0] > 0 and words[4] == 1 and words[5] == 3


def test_request_drops_read_only(responder, wires):
    wire = wires()
    wire.open()
    with responder.lock:
        responder.tile.request_drops = 12
    reply = wire.transact([read(REQUEST_DROPS), write(REQUEST_DROPS, 0), read(REQUEST_DROPS)])
    assert [reply.op_status(i) for i in range(3)] == [0, 3, 0] and reply.data(2) == 12


def test_older_version_has_no_link_test():
    with Responder(Tile(version=0x00020200, drain_seconds=1.0)) as responder:
        wire = Wire(responder)
        wire.open()
        reply = wire.transact([read(0x0001), write(CONTROL, 1), write(CONTROL, 0), read(STATUS),
                               read(REQUEST_DROPS), read(LINK_TEST), write(LINK_TEST, 1), read(TEST_COUNT)])
        assert reply.data(0) == 0x00020200 and not reply.data(3) >> 24 & 1
        assert [reply.op_status(i) for i in range(4, 8)] == [3, 3, 3, 3]
        wire.close()


# spy ring
def spy_records(count, start=0):
    return [frame_record(event % 8, event, [event << 4 | hit for hit in range(event % 5)])
            for event in range(start, start + count)]


def test_spy_reads_inside_unread_range(responder, wires):
    wire = wires()
    wire.open()
    with responder.lock:
        responder.tile.spy.append(spy_records(10))
        responder.spy_run()
    reply = wire.transact([read(SPY_WRITE), read(SPY_READ)])
    end = reply.data(0)
    written = responder.tile.spy.written
    assert end == 2 * len(written) and reply.data(1) == 0
    reply = wire.transact([block(SPY, len(written)), read(SPY + len(written)), write(SPY_READ, end + 2),
                           write(SPY_READ, 6), write(SPY_READ, 4), read(SPY + 2), read(SPY + 3)])
    assert reply.results[0][5] == written
    assert [reply.op_status(i) for i in range(1, 7)] == [4, 4, 0, 4, 4, 0]
    assert reply.data(6) == written[3]


def test_stale_spy_read_refused_after_sdram_reset(responder, wires):
    wire = wires()
    wire.open()
    with responder.lock:
        responder.tile.spy.append(spy_records(20))
        responder.spy_run()
    end = wire.transact([read(SPY_WRITE)]).data(0)
    half = 2 * sum(len(record) for record in spy_records(8))
    reply = wire.transact([write(CONTROL, 0x10), read(SPY_READ), read(SPY_WRITE), write(SPY_READ, half),
                           write(SPY_READ, end), block(SPY + half // 2, 2)])
    assert reply.data(1) == end and reply.op_status(3) == 4 and reply.op_status(4) == 0
    assert reply.op_status(5) == 4 and reply.results[5][5] == [0, 0]
    with responder.lock:
        responder.tile.spy.append(spy_records(1, 20))
        responder.spy_run()
    reply = wire.transact([read(SPY_WRITE), read(SPY + end // 2)])
    assert reply.data(1) == 0xB0000000
    assert responder.tile.spy.expected() == [0xB0000000] + spy_records(1, 20)[0]


def test_core_reset_marks_stream(responder, wires):
    wire = wires()
    wire.open()
    with responder.lock:
        responder.tile.spy.append(spy_records(2))
        responder.spy_run()
    wire.transact([write(CONTROL, 0x02)])
    with responder.lock:
        responder.tile.spy.append(spy_records(1, 2))
        responder.spy_run()
    records = spy_records(3)
    assert responder.tile.spy.written == records[0] + records[1] + [0xB0000000] + records[2]


def test_full_ring_writes_gap_markers():
    tile = Tile(ring_bits=8)
    ring = tile.spy
    ring.append([frame_record(1, event, [event] * 6) for event in range(40)])
    skipped = ring.run()
    assert ring.unread() <= ring.size - 2 and skipped > 0
    ring.set_read(ring.write)
    ring.append([frame_record(2, 99, [])])
    ring.run()
    assert ring.written[-2:] == [0xB0000000 | skipped, frame_record(2, 99, [])[0]]


# impairments
def test_impairments_from_seed():
    impairment = Impairment(drop=0.2, duplicate=0.2, reorder=0.2, delay=(0.001, 0.005))
    counts = []
    for _ in range(2):
        with Responder(Tile(), seed=7, requests=impairment, replies=impairment) as responder:
            wire = Wire(responder)
            for _ in range(200):
                wire.send(request(OPEN, 0, 0))
                wire.receive(0.02)
            time.sleep(0.02)
            counts.append(responder.stats.copy())
            wire.close()
    for what in ("dropped", "duplicated", "delayed"):
        assert counts[0][f"requests {what}"] == counts[1][f"requests {what}"] > 20
        assert counts[0][f"replies {what}"] > 10
    assert counts[0]["opened"] == 200 - counts[0]["requests dropped"] + counts[0]["requests duplicated"]
