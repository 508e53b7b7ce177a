import random
import select
import socket
import struct
import sys
import time
from pathlib import Path

import pytest

from responder import Responder, Tile, frame_record
from responder.server import HEADER, OPERATION

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "host"))
from richctl.client import (BLOCK_READ, TRANSACT, Client, NoReply, Operation, Result,  # noqa: E402
                            decode_reply)
from richctl.drain import (SPY_BASE, Drain, DrainFormatError, PassData, SpyReset, scan,  # noqa: E402
                           words_of)


def spy_records(seed, count):
    generator = random.Random(seed)
    records = []
    for event in range(count):
        link = generator.randrange(8)
        hits = [generator.randrange(1 << 29) for _ in range(generator.randrange(0, 12))]
        records.append(frame_record(link, event, hits))
    return records


def file_words(path):
    data = Path(path).read_bytes()
    return list(struct.unpack(f">{len(data) // 4}I", data))


def header_of(datagram):
    return HEADER.unpack_from(datagram) if len(datagram) >= HEADER.size else None


def track_flight(drain):
    """Count requests in flight across the drain's sessions, and the most at once."""
    flight = {"now": 0, "most": 0}
    for client in drain.clients:
        submit, poll = client.submit, client.poll

        def counted_submit(operations, *, unpack=True, submit=submit):
            submit(operations, unpack=unpack)
            flight["now"] += 1
            flight["most"] = max(flight["most"], flight["now"])

        def counted_poll(poll=poll):
            try:
                results = poll()
            except Exception:
                flight["now"] -= 1
                raise
            if results is not None:
                flight["now"] -= 1
            return results

        client.submit, client.poll = counted_submit, counted_poll
    return flight


def drain_all(responder, path, **options):
    lines = []
    settings = dict(sessions=3, timeout=0.03, retries=6, pass_words=4096)
    settings.update(options)
    drain = Drain(path, host="127.0.0.1", port=responder.port, new=True, log=lines.append, **settings)
    return drain, lines


# losses with a fixed pattern, so that every retransmission can be compared with its first copy
def test_sessions_side_by_side_resend_the_same_bytes(tmp_path):
    tile = Tile()
    with Responder(tile, seed=31) as responder:
        with responder.lock:
            tile.spy.append(spy_records(1, 4000))
            tile.spy.run()
        lost = {}
        differing = []
        arrivals = {"requests": 0, "replies": 0}

        def before(client, datagram):
            fields = header_of(datagram)
            if fields is None or fields[2] != TRANSACT:
                return True
            if client in lost:
                if datagram != lost.pop(client):
                    differing.append(client)
                return True
            arrivals["requests"] += 1
            if arrivals["requests"] % 7 == 0:
                lost[client] = datagram
                return False
            return True

        def after(client, datagram, reply):
            if header_of(datagram)[2] != TRANSACT:
                return True
            arrivals["replies"] += 1
            return arrivals["replies"] % 11 != 0

        responder.request_hook = before
        responder.reply_hook = after
        path = tmp_path / "run.spy"
        drain, _ = drain_all(responder, path)
        flight = track_flight(drain)
        with drain:
            assert drain.run(until_empty=True, out=lambda text: None) == 0
            retransmissions = sum(client.counts["retransmissions"] for client in drain.clients)
            used = [client.counts["requests"] for client in drain.clients]
        with responder.lock:
            expected = tile.spy.expected()
            executions = dict(responder.executions)
            stats = dict(responder.stats)

    assert file_words(path) == expected
    assert differing == []
    assert all(count == 1 for count in executions.values())
    assert retransmissions > 0 and stats["replayed"] > 0 and stats["requests lost by hook"] > 0
    assert flight["most"] == 3 and all(count > 10 for count in used)


def evict(responder, client):
    for index, entry in enumerate(responder.entries):
        if entry and entry.client == client:
            responder.entries[index] = None
            responder.order.remove(index)


def test_replaced_session_opens_a_new_one_and_reads_again(tmp_path):
    tile = Tile()
    with Responder(tile, seed=32) as responder:
        with responder.lock:
            tile.spy.append(spy_records(2, 3000))
            tile.spy.run()
        served = []

        def before(client, datagram):
            fields = header_of(datagram)
            if fields and fields[2] == TRANSACT:
                served.append(client)
                if len(served) % 23 == 0:
                    evict(responder, client)
            return True

        responder.request_hook = before
        path = tmp_path / "run.spy"
        drain, _ = drain_all(responder, path)
        with drain:
            assert drain.run(until_empty=True, out=lambda text: None) == 0
            sessions = sum(client.counts["sessions"] for client in drain.clients)
        with responder.lock:
            expected = tile.spy.expected()
            refused = responder.stats["no session"]
    assert refused > 0 and sessions == 3 + refused
    assert file_words(path) == expected


def test_stray_and_forged_datagrams_are_ignored(tmp_path):
    tile = Tile()
    with Responder(tile, seed=33) as responder:
        with responder.lock:
            tile.spy.append(spy_records(3, 6000))
            tile.spy.run()
        path = tmp_path / "run.spy"
        drain, _ = drain_all(responder, path)
        targets = {}
        for client in drain.clients:
            targets[("127.0.0.1", client.socket.getsockname()[1])] = client
        other = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        sent = []

        def before(client, datagram):
            fields = header_of(datagram)
            if fields and fields[2] == TRANSACT and len(sent) < 60 and client in targets:
                session, sequence = fields[3], fields[4]
                body = OPERATION.pack(BLOCK_READ, 0, 1, SPY_BASE, 0) + struct.pack(">I", 0x12345678)
                forged = HEADER.pack(0x5254, 1, TRANSACT | 0x80, session, sequence, 1, 0, 0) + body
                stale = HEADER.pack(0x5254, 1, TRANSACT | 0x80, session, sequence - 1, 1, 0, 0) + body
                # a right reply from the wrong address, an old sequence from the right one, and noise
                other.sendto(forged, client)
                responder.socket.sendto(stale, client)
                responder.socket.sendto(b"\x52\x54\x01", client)
                sent.append(client)
            return True

        responder.request_hook = before
        with drain:
            assert drain.run(until_empty=True, out=lambda text: None) == 0
            ignored = sum(client.counts["ignored"] for client in drain.clients)
        other.close()
        with responder.lock:
            expected = tile.spy.expected()
    assert len(sent) == 60 and ignored >= 3 * 60
    assert file_words(path) == expected


def test_retry_limit_ends_the_pass(tmp_path):
    tile = Tile()
    with Responder(tile, seed=34) as responder:
        with responder.lock:
            tile.spy.append(spy_records(4, 50000))
            tile.spy.run()
        path = tmp_path / "run.spy"
        drain, _ = drain_all(responder, path, timeout=0.05, retries=3, pass_words=262144)
        deaf = {}
        seen = []

        def before(client, datagram):
            if client in deaf:
                deaf[client].append(datagram)
                return False
            fields = header_of(datagram)
            if fields and fields[2] == TRANSACT and fields[5] and datagram[HEADER.size] == BLOCK_READ:
                seen.append(client)
                if len(seen) == 40:
                    deaf[client] = [datagram]
                    return False
                # the other sessions are slowed, so that they still have requests in flight at the end
                time.sleep(0.001)
            return True

        responder.request_hook = before
        with drain:
            with pytest.raises(NoReply):
                drain.run_pass()
            (address, transmissions), = deaf.items()
            lost = [client for client in drain.clients if client.socket.getsockname()[1] == address[1]]
            assert len(lost) == 1 and lost[0].session is None
            assert len(transmissions) == 3 + 1 and len(set(transmissions)) == 1
            assert all(client.pending is None for client in drain.clients)
            assert all(client.session is not None for client in drain.clients if client is not lost[0])
            assert len(seen) < 700


def test_second_request_in_flight_is_refused():
    tile = Tile()
    with Responder(tile, seed=35) as responder:
        with Client("127.0.0.1", responder.port, timeout=0.05) as client:
            client.submit([Operation.read(0x0001)])
            with pytest.raises(RuntimeError):
                client.submit([Operation.read(0x0001)])
            results = None
            while results is None:
                select.select([client.socket], [], [], 0.05)
                results = client.poll()
            assert results[0].data == 0x00020300 and client.pending is None
            assert client.read(0x0000) == 0x52494348


def test_reply_without_unpacking_keeps_the_bytes():
    words = [0xA1000102, 5, 6, 0xB0000003]
    body = OPERATION.pack(BLOCK_READ, 0, 4, SPY_BASE, 0) + struct.pack(">4I", *words)
    datagram = HEADER.pack(0x5254, 1, TRANSACT | 0x80, 7, 8, 1, 0, 0) + body
    packed, kept = decode_reply(datagram), decode_reply(datagram, unpack=False)
    assert packed.results[0].words == words and kept.results[0].words == []
    assert packed.results[0].raw == kept.results[0].raw == struct.pack(">4I", *words)
    assert list(words_of(kept.results[0].raw)) == words


# a pass scanned as its replies come in, in any order
def block_result(words, status=0, address=SPY_BASE):
    return Result(BLOCK_READ, status, len(words), address, 0, [], struct.pack(f">{len(words)}I", *words))


@pytest.mark.parametrize("seed", range(5))
def test_pass_scanned_in_pieces_equals_one_scan(seed):
    generator = random.Random(seed)
    words = [word for record in spy_records(seed, 300) for word in record] + [0xB0000002]
    words += frame_record(1, 2, [7] * 9)[:4]
    sizes = []
    while sum(sizes) < len(words):
        sizes.append(min(generator.randrange(1, 200), len(words) - sum(sizes)))
    replies, start = [], 0
    for size in sizes:
        replies.append([block_result(words[start:start + size])])
        start += size
    fetched = PassData(len(replies))
    for index in sorted(range(len(replies)), key=lambda _: generator.random()):
        fetched.replies[index] = replies[index]
        fetched.take()
    data, used, frames, markers = fetched.finish()
    assert data == struct.pack(f">{len(words)}I", *words)
    assert (used, frames, markers) == scan(words) == (len(words) - 4, 300, 1)


def test_refused_read_outranks_a_malformed_word():
    fetched = PassData(2)
    fetched.replies[0] = [block_result([0xB0000001, 0x12345678])]
    fetched.take()
    fetched.replies[1] = [block_result([0, 0], status=4, address=SPY_BASE + 2)]
    fetched.take()
    with pytest.raises(SpyReset):
        fetched.finish()

    fetched = PassData(1)
    fetched.replies[0] = [block_result([0xB0000001, 0x12345678])]
    fetched.take()
    with pytest.raises(DrainFormatError, match="word 1"):
        fetched.finish()
