import struct
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "host"))
from richctl import drain  # noqa: E402
from richctl.drain import (SPY_BASE, SPY_WORDS, Commit, DrainFormatError, FrameRecord, GapMarker,  # noqa: E402
                           decode, read_drain, ring_segments, spy_requests)


def header(link, event, count):
    return 0xA << 28 | link << 24 | event << 8 | count


def marker(skipped):
    return 0xB << 28 | skipped


def test_decode_records_and_markers():
    words = [header(3, 0x01A2, 2), 0x63F1_3FF2, 0x6412_3FF5, marker(4), marker(0), header(7, 0xFFFF, 0)]
    records, used = decode(words)
    assert used == len(words)
    assert records == [FrameRecord(3, 0x01A2, [0x63F13FF2, 0x64123FF5]), GapMarker(4), GapMarker(0),
                       FrameRecord(7, 0xFFFF, [])]
    assert records[2].reset and not records[1].reset


def test_hit_that_looks_like_a_header_is_a_hit():
    words = [header(0, 1, 1), header(5, 5, 5), marker(1)]
    records, used = decode(words)
    assert used == 3 and records[0].hits == [header(5, 5, 5)]


def test_cut_record_waits():
    words = [marker(2), header(1, 9, 3), 1, 2]
    records, used = decode(words)
    assert records == [GapMarker(2)] and used == 1


@pytest.mark.parametrize("word", [0x0000_0000, 0xA800_0000, 0xB001_0000, 0xC000_0000, 0x1234_5678])
def test_word_that_starts_no_record(word):
    with pytest.raises(DrainFormatError, match="word 1"):
        decode([marker(1), word])


def test_drain_file_must_end_on_a_boundary(tmp_path):
    path = tmp_path / "cut.spy"
    path.write_bytes(struct.pack(">3I", marker(1), header(0, 0, 2), 5))
    with pytest.raises(DrainFormatError, match="cut"):
        read_drain(path)
    path.write_bytes(struct.pack(">2I", marker(1), 0) + b"\0")
    with pytest.raises(DrainFormatError, match="whole words"):
        read_drain(path)
    path.write_bytes(struct.pack(">4I", marker(1), header(0, 0, 2), 5, 6))
    assert len(read_drain(path)) == 2


def test_segments_without_wrap():
    assert ring_segments(0x000200, 358) == [(0x100, 358)]


def test_segments_at_the_wrap():
    pointer = 2 * (SPY_WORDS - 100)
    assert ring_segments(pointer, 358) == [(SPY_WORDS - 100, 100), (0, 258)]
    assert ring_segments(pointer, 100) == [(SPY_WORDS - 100, 100)]
    assert ring_segments(0xFFFFFE, 1) == [(SPY_WORDS - 1, 1)]


def test_spy_requests_use_the_full_reply():
    requests = spy_requests(ring_segments(0, 3 * 358 + 10))
    assert [[op.count for op in request] for request in requests] == [[256, 102]] * 3 + [[10]]
    assert requests[1][0].address == SPY_BASE + 358


def test_spy_requests_split_at_the_wrap():
    requests = spy_requests(ring_segments(2 * (SPY_WORDS - 300), 600))
    counts = [[(op.address - SPY_BASE, op.count) for op in request] for request in requests]
    assert counts[0] == [(SPY_WORDS - 300, 256), (SPY_WORDS - 44, 44), (0, 55)]
    assert counts[1] == [(55, 245)]
    for request in requests:
        assert 16 + sum(op.reply_bytes for op in request) <= 1472
        assert all(op.address - SPY_BASE + op.count <= SPY_WORDS for op in request)


def test_commit_text_round_trip(tmp_path):
    commit = Commit(0x0A1B2C, 1048576, 0x09F000, 1040384)
    assert commit.text() == "pointer=0x0a1b2c length=1048576 previous=0x09f000 previous_length=1040384\n"
    assert Commit.parse(commit.text(), "x") == commit
    with pytest.raises(DrainFormatError):
        Commit.parse("pointer=0x10 length=", "x")


def test_restart_truncates_to_the_commit(tmp_path):
    path = tmp_path / "run.spy"
    path.write_bytes(struct.pack(">5I", marker(1), header(0, 0, 1), 7, header(1, 1, 1), 8))
    (tmp_path / "run.spy.commit").write_text(Commit(0x10, 12, 0x8, 4).text())
    lines = []
    with drain.Drain(path, host="127.0.0.1", port=9, log=lines.append) as spy:
        assert spy.commit.length == 12
    assert path.read_bytes() == struct.pack(">3I", marker(1), header(0, 0, 1), 7)
    assert "cut from 20 to 12 bytes" in lines[0]


def test_file_without_commit_is_refused(tmp_path):
    path = tmp_path / "run.spy"
    path.write_bytes(b"")
    with pytest.raises(FileExistsError):
        drain.Drain(path, host="127.0.0.1", port=9)


def test_file_shorter_than_commit_is_refused(tmp_path):
    path = tmp_path / "run.spy"
    path.write_bytes(struct.pack(">I", marker(1)))
    (tmp_path / "run.spy.commit").write_text(Commit(0x10, 12, 0x8, 4).text())
    with pytest.raises(DrainFormatError, match="shorter"):
        drain.Drain(path, host="127.0.0.1", port=9)
