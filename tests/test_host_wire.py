import struct
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "host"))
from richctl.client import (BLOCK_READ, LIMIT, READ, TRANSACT, WRITE, Operation, ProtocolError,  # noqa: E402
                            decode_reply, encode_request, pack)


def reply_bytes(command, session, sequence, status, operations):
    body = b""
    for kind, op_status, count, address, data, words in operations:
        body += struct.pack(">BBHII", kind, op_status, count, address, data)
        body += struct.pack(f">{len(words)}I", *words)
    return struct.pack(">HBBIIHBB", 0x5254, 1, command | 0x80, session, sequence, len(operations), status, 0) + body


def test_request_layout():
    request = encode_request(TRANSACT, 0x01020304, 7, [Operation.write(0x2, 1), Operation.block_read(0x01000010, 256)])
    assert request.hex() == ("5254" "01" "02" "01020304" "00000007" "0002" "00" "00"
                             "02" "00" "0001" "00000002" "00000001"
                             "03" "00" "0100" "01000010" "00000000")


def test_reply_decoding():
    data = reply_bytes(TRANSACT, 9, 3, 0, [(READ, 0, 1, 0x0000, 0x52494348, []),
                                           (BLOCK_READ, 0, 3, 0x0100, 0, [1, 2, 3]),
                                           (WRITE, 4, 1, 0x0201, 6, [])])
    reply = decode_reply(data)
    assert (reply.command, reply.session, reply.sequence, reply.status) == (TRANSACT, 9, 3, 0)
    assert reply.results[0].data == 0x52494348
    assert reply.results[1].words == [1, 2, 3]
    assert reply.results[2].status == 4


@pytest.mark.parametrize("cut", [1, 15, 20, 40])
def test_cut_reply_is_malformed(cut):
    data = reply_bytes(TRANSACT, 9, 3, 0, [(BLOCK_READ, 0, 3, 0x0100, 0, [1, 2, 3])])
    with pytest.raises(ProtocolError):
        decode_reply(data[:-cut])


def test_trailing_bytes_are_malformed():
    with pytest.raises(ProtocolError):
        decode_reply(reply_bytes(TRANSACT, 1, 1, 0, []) + b"\0")


def test_request_is_not_a_reply():
    with pytest.raises(ProtocolError):
        decode_reply(encode_request(TRANSACT, 1, 1, []))


def sizes(request):
    return 16 + sum(op.request_bytes for op in request), 16 + sum(op.reply_bytes for op in request)


def test_spy_pair_fills_reply_exactly():
    operations = [Operation.block_read(0x01000000, 256), Operation.block_read(0x01000100, 102)]
    assert sizes(operations) == (40, LIMIT)
    assert len(pack(operations)) == 1
    assert len(pack(operations + [Operation.read(0)])) == 2


def test_writes_fill_request():
    operations = [Operation.write(0x1000 + a, a) for a in range(4096)]
    requests = pack(operations)
    assert [op for request in requests for op in request] == operations
    assert all(sizes(request)[0] <= LIMIT for request in requests)
    assert len(requests[0]) == (LIMIT - 16) // 12 == 121
    assert len(requests) == -(-4096 // 121)


def test_block_reads_pack_by_reply():
    operations = [Operation.block_read(0x1000 + 256 * n, 256) for n in range(16)]
    requests = pack(operations)
    assert all(len(request) == 1 for request in requests)
    small = [Operation.block_read(0x100, 100)] * 4
    assert [len(r) for r in pack(small)] == [3, 1]


def test_operation_limits():
    with pytest.raises(ValueError):
        Operation.block_read(0, 257)
    with pytest.raises(ValueError):
        Operation.block_read(0, 0)
    with pytest.raises(ValueError):
        Operation(WRITE, 0, 0, 2)


@pytest.mark.parametrize("operation, idempotent", [
    (Operation.read(0x30), True),
    (Operation.write(0x30, 0x08220000), False),
    (Operation.write(0x02, 1), True),
    (Operation.write(0x02, 0), True),
    (Operation.write(0x02, 0x03), False),
    (Operation.write(0x02, 0x20), False),
    (Operation.write(0x201, 0x100), True),
])
def test_idempotent(operation, idempotent):
    assert operation.idempotent == idempotent
