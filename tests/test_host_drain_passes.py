import struct
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "host"))
from richctl.client import BLOCK_READ, READ, WRITE, OperationRefused, Result  # noqa: E402
from richctl.drain import SPY_BASE, SPY_WORDS, Commit, Drain, read_drain  # noqa: E402

SPY_WRITE, SPY_READ = 0x0200, 0x0201
MASK = 2 * SPY_WORDS - 1


class StubRing:
    """Spy pointers and ring words, with an SDRAM reset that can be set off before a request."""

    def __init__(self, start=0):
        self.words = {}
        self.write = self.read = start
        self.requests = 0
        self.reset_before = None
        self.written_before_reset = []
        self.retries = 5

    def add(self, words):
        for word in words:
            self.words[self.write >> 1] = word
            self.write = (self.write + 2) & MASK

    def sdram_reset(self):
        self.read = self.write
        self.add([0xB0000000])

    def unread(self, pointer):
        return (pointer - self.read) & MASK < (self.write - self.read) & MASK

    def transact(self, operations):
        self.requests += 1
        if self.reset_before == self.requests:
            self.add(self.written_before_reset)
            self.sdram_reset()
        results = []
        for op in operations:
            if op.kind == READ:
                results.append(Result(READ, 0, 1, op.address, self.write if op.address == SPY_WRITE else self.read))
            elif op.kind == WRITE:
                inside = (op.data - self.read) & MASK <= (self.write - self.read) & MASK
                if inside:
                    self.read = op.data
                results.append(Result(WRITE, 0 if inside else 4, 1, op.address, op.data))
            else:
                first = op.address - SPY_BASE
                pointers = [2 * ((first + n) % SPY_WORDS) for n in range(op.count)]
                if all(self.unread(p) for p in pointers):
                    results.append(Result(BLOCK_READ, 0, op.count, op.address, 0,
                                          [self.words[p >> 1] for p in pointers]))
                else:
                    results.append(Result(BLOCK_READ, 4, op.count, op.address, 0, [0] * op.count))
        return results

    @staticmethod
    def check(result):
        if result.status:
            raise OperationRefused("refused", result)
        return result

    def close(self):
        pass


def record(event, hits):
    return [0xA0000000 | (event & 7) << 24 | (event & 0xFFFF) << 8 | hits] + [event << 8 | n for n in range(hits)]


def records(first, count, hits=5):
    words = []
    for event in range(first, first + count):
        words += record(event, hits)
    return words


def drain_with(path, ring, **options):
    lines = []
    spy = Drain(path, host="127.0.0.1", port=9, sessions=1, log=lines.append, **options)
    for client in spy.clients:
        client.close()
    spy.clients = [ring]
    spy.control = ring
    return spy, lines


def file_words(path):
    data = Path(path).read_bytes()
    return list(struct.unpack(f">{len(data) // 4}I", data))


def test_pass_commits_whole_records(tmp_path):
    ring = StubRing()
    ring.add(records(0, 10))
    spy, _ = drain_with(tmp_path / "a.spy", ring)
    report = spy.run_pass()
    assert (report.fill, report.words, report.records, report.reset) == (60, 60, 10, False)
    assert ring.read == ring.write == 120
    assert file_words(tmp_path / "a.spy") == records(0, 10)
    assert spy.commit == Commit(120, 240, 0, 0)


def test_cut_record_waits_for_the_next_pass(tmp_path):
    ring = StubRing()
    ring.add(records(0, 200, hits=4))
    spy, _ = drain_with(tmp_path / "a.spy", ring, pass_words=512)
    report = spy.run_pass()
    assert report.words == 510 and report.records == 102
    assert ring.read == 1020
    spy.run_pass()
    assert spy.run_pass().words == 0
    assert file_words(tmp_path / "a.spy") == records(0, 200, hits=4)


def test_wrap_of_the_ring(tmp_path):
    ring = StubRing(start=2 * (SPY_WORDS - 13))
    ring.add(records(0, 20))
    spy, _ = drain_with(tmp_path / "a.spy", ring)
    assert spy.run_pass().words == 120
    assert ring.read == 2 * 107
    assert file_words(tmp_path / "a.spy") == records(0, 20)


def test_refused_commit_discards_the_pass(tmp_path):
    ring = StubRing()
    ring.add(records(0, 10))
    spy, lines = drain_with(tmp_path / "a.spy", ring)
    spy.run_pass()
    ring.add(records(10, 10))
    assert spy.run_pass().words == 0
    ring.reset_before = ring.requests + 3
    ring.written_before_reset = records(20, 3)
    report = spy.run_pass()
    assert report.reset and report.words == 0
    assert file_words(tmp_path / "a.spy") == records(0, 10)
    assert "refused" in lines[-1] and "ring was reset" in lines[-1]
    ring.add(records(30, 2))
    spy.run_pass()
    spy.run_pass()
    assert file_words(tmp_path / "a.spy") == records(0, 10) + [0xB0000000] + records(30, 2)
    assert spy.totals.resets == 1


def test_refused_spy_read_discards_the_pass(tmp_path):
    ring = StubRing()
    ring.add(records(0, 10))
    spy, lines = drain_with(tmp_path / "a.spy", ring)
    spy.run_pass()
    ring.add(records(10, 200))
    assert spy.run_pass().words == 0
    ring.reset_before = ring.requests + 2
    report = spy.run_pass()
    assert report.reset
    assert file_words(tmp_path / "a.spy") == records(0, 10)
    spy.run_pass()
    assert file_words(tmp_path / "a.spy") == records(0, 10) + [0xB0000000]


def test_restart_finishes_an_interrupted_commit(tmp_path):
    ring = StubRing()
    ring.add(records(0, 10))
    path = tmp_path / "a.spy"
    path.write_bytes(struct.pack(">60I", *records(0, 10)) + b"\x00" * 8)
    Path(str(path) + ".commit").write_text(Commit(120, 240, 0, 0).text())
    spy, lines = drain_with(path, ring)
    ring.add(records(10, 1))
    spy.run_pass()
    spy.run_pass()
    assert "last commit finished" in " ".join(lines)
    assert file_words(path) == records(0, 11)
    assert spy.totals.resets == 0


def test_restart_after_a_reset_of_the_ring(tmp_path):
    ring = StubRing()
    ring.add(records(0, 10))
    ring.sdram_reset()
    ring.add(records(50, 1))
    path = tmp_path / "a.spy"
    path.write_bytes(struct.pack(">6I", *records(0, 1)))
    Path(str(path) + ".commit").write_text(Commit(12, 24, 0, 0).text())
    spy, lines = drain_with(path, ring)
    spy.run_pass()
    assert "differs from the last commit" in " ".join(lines)
    assert file_words(path) == records(0, 1) + [0xB0000000] + records(50, 1)
    assert spy.totals.resets == 1


def test_malformed_ring_word_stops_the_drain(tmp_path):
    ring = StubRing()
    ring.add([0x12345678])
    spy, _ = drain_with(tmp_path / "a.spy", ring)
    with pytest.raises(Exception, match="starts no record"):
        spy.run_pass()
    assert file_words(tmp_path / "a.spy") == []


def test_every_drained_file_decodes(tmp_path):
    ring = StubRing(start=2 * (SPY_WORDS - 700))
    spy, _ = drain_with(tmp_path / "a.spy", ring, pass_words=600)
    for block in range(30):
        ring.add(records(10 * block, 10, hits=block % 7))
        if block == 12:
            ring.sdram_reset()
        spy.run_pass()
    while spy.run_pass().words:
        pass
    assert len(read_drain(tmp_path / "a.spy")) > 250
