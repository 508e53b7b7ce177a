import os
import selectors
import signal
import struct
import sys
import threading
import time
from array import array
from dataclasses import dataclass

from . import registers
from .client import (HEADER, LIMIT, OPERATION, BLOCK_WORDS, Client, Operation, OperationRefused,
                     RichctlError, status_text)

REG_SPY_WRITE = registers.address("SPY_WRITE")
REG_SPY_READ = registers.address("SPY_READ")
SPY_BASE = registers.SPY_BASE
SPY_WORDS = registers.SPY_WORDS
POINTER_MASK = 2 * SPY_WORDS - 1
RING_BYTES = 4 * SPY_WORDS


class DrainFormatError(RichctlError):
    pass


class SpyReset(RichctlError):
    pass


@dataclass
class FrameRecord:
    link: int
    event: int
    hits: list


@dataclass
class GapMarker:
    skipped: int

    @property
    def reset(self):
        return self.skipped == 0


@dataclass
class PassReport:
    fill: int = 0
    words: int = 0
    records: int = 0
    gaps: int = 0
    reset: bool = False
    growing: bool = False


def decode(words, offset=0):
    """Whole records at the start of words, and the number of words they take."""
    records = []
    position = 0
    while position < len(words):
        word = words[position]
        if word >> 27 == 0x14:
            count = word & 0xFF
            if position + 1 + count > len(words):
                break
            records.append(FrameRecord(word >> 24 & 7, word >> 8 & 0xFFFF,
                                       list(words[position + 1:position + 1 + count])))
            position += 1 + count
        elif word >> 16 == 0xB000:
            records.append(GapMarker(word & 0xFFFF))
            position += 1
        else:
            raise DrainFormatError(f"word {offset + position}: 0x{word:08x} starts no record")
    return records, position


def scan(words, start=0):
    """Words taken by the whole records from start, with their frame and marker counts."""
    position = start
    frames = markers = 0
    end = len(words)
    while position < end:
        word = words[position]
        if word >> 27 == 0x14:
            following = position + 1 + (word & 0xFF)
            if following > end:
                break
            frames += 1
            position = following
        elif word >> 16 == 0xB000:
            markers += 1
            position += 1
        else:
            raise DrainFormatError(f"word {position}: 0x{word:08x} starts no record")
    return position, frames, markers


def words_of(data):
    """The 32-bit words of big-endian bytes, as an array that scan and decode can index."""
    words = array("I", data)
    if sys.byteorder == "little":
        words.byteswap()
    return words


def read_drain(path):
    data = open(path, "rb").read()
    if len(data) % 4:
        raise DrainFormatError(f"{path}: {len(data)} bytes, not whole words")
    words = struct.unpack(f">{len(data) // 4}I", data)
    records, used = decode(words)
    if used != len(words):
        raise DrainFormatError(f"{path}: record at word {used} cut by the end of the file")
    return records


def ring_segments(read_pointer, words):
    start = (read_pointer & POINTER_MASK) >> 1
    first = min(words, SPY_WORDS - start)
    segments = [(start, first)] if first else []
    if words > first:
        segments.append((0, words - first))
    return segments


def spy_requests(segments):
    """Block reads of the SPY window in requests whose replies fill the limit."""
    requests, current, reply = [], [], HEADER.size
    for start, count in segments:
        while count:
            room = (LIMIT - reply - OPERATION.size) // 4
            if room < 1:
                requests.append(current)
                current, reply = [], HEADER.size
                continue
            size = min(count, BLOCK_WORDS, room)
            current.append(Operation.block_read(SPY_BASE + start, size))
            reply += OPERATION.size + 4 * size
            start, count = start + size, count - size
    if current:
        requests.append(current)
    return requests


class PassData:
    """Replies of a pass, joined and scanned in ring order as they come in."""

    def __init__(self, count):
        self.replies = [None] * count
        self.taken = 0
        self.blocks = []
        self.words = array("I")
        self.used = self.frames = self.markers = 0
        self.refused = None
        self.malformed = None

    def take(self):
        first = len(self.blocks)
        while self.taken < len(self.replies) and self.replies[self.taken] is not None:
            for result in self.replies[self.taken]:
                if result.status and self.refused is None:
                    if result.status == 4:
                        self.refused = SpyReset(f"spy read of word 0x{result.address - SPY_BASE:06x} refused "
                                                f"({status_text(4)})")
                    else:
                        self.refused = OperationRefused(f"spy read: {status_text(result.status)}", result)
                if self.refused is None:
                    # results of a stand-in for the tile carry words alone
                    self.blocks.append(result.raw or struct.pack(f">{result.count}I", *result.words))
            self.replies[self.taken] = None
            self.taken += 1
        if len(self.blocks) == first or self.refused is not None or self.malformed is not None:
            return

        self.words += words_of(b"".join(self.blocks[first:]))
        try:
            used, frames, markers = scan(self.words, self.used)
        except DrainFormatError as error:
            self.malformed = error
            return
        self.used = used
        self.frames += frames
        self.markers += markers

    def finish(self):
        """The pass's bytes, the words of its whole records and their frame and marker counts."""
        if self.refused is not None:
            raise self.refused
        if self.malformed is not None:
            raise self.malformed
        return b"".join(self.blocks), self.used, self.frames, self.markers


@dataclass
class Commit:
    pointer: int
    length: int
    previous: int
    previous_length: int

    def text(self):
        return (f"pointer=0x{self.pointer:06x} length={self.length} "
                f"previous=0x{self.previous:06x} previous_length={self.previous_length}\n")

    @classmethod
    def parse(cls, text, path):
        try:
            fields = dict(item.split("=", 1) for item in text.split())
            return cls(int(fields["pointer"], 16), int(fields["length"]),
                       int(fields["previous"], 16), int(fields["previous_length"]))
        except (KeyError, ValueError) as error:
            raise DrainFormatError(f"{path}: unreadable committed pointer ({error})") from error


@dataclass
class Totals:
    words: int = 0
    records: int = 0
    gaps: int = 0
    resets: int = 0
    passes: int = 0


class Drain:
    def __init__(self, path, *, host, port, sessions=3, timeout=0.2, retries=5, pass_words=262144,
                 new=False, log=None, client_log=None):
        if not 1 <= sessions <= 3:
            raise ValueError("sessions must be 1 to 3")
        if pass_words < 2 * BLOCK_WORDS:
            raise ValueError(f"a pass must allow {2 * BLOCK_WORDS} words or more")
        self.path = str(path)
        self.commit_path = self.path + ".commit"
        self.pass_words = pass_words
        self.log = log or (lambda text: print(text, file=sys.stderr))
        self.clients = [Client(host, port, timeout=timeout, retries=retries, log=client_log)
                        for _ in range(sessions)]
        self.control = self.clients[0]
        self.totals = Totals()
        self.pointers = None
        self.last_fill = None
        self.stop_requested = False
        self._open_file(new)

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()

    def close(self):
        for client in self.clients:
            client.close()
        self.file.close()

    # files

    def _open_file(self, new):
        if new:
            for name in (self.path, self.commit_path):
                if os.path.exists(name):
                    os.remove(name)
        exists = os.path.exists(self.path)
        if exists and not os.path.exists(self.commit_path):
            raise FileExistsError(f"{self.path} exists without {self.commit_path}; give --new to replace it")
        self.commit = None
        if exists:
            with open(self.commit_path) as file:
                self.commit = Commit.parse(file.read(), self.commit_path)
            size = os.path.getsize(self.path)
            if size < self.commit.length:
                raise DrainFormatError(f"{self.path}: {size} bytes, shorter than its commit of {self.commit.length}")
            if size > self.commit.length:
                self.log(f"drain: {self.path} cut from {size} to {self.commit.length} bytes, its last commit")
        self.file = open(self.path, "r+b" if exists else "w+b")
        if self.commit:
            self._truncate(self.commit.length)
        self.restarted = self.commit is not None

    def _truncate(self, length):
        self.file.truncate(length)
        self.file.seek(length)
        self.file.flush()
        os.fsync(self.file.fileno())

    def _write_commit(self, commit):
        temporary = self.commit_path + ".new"
        with open(temporary, "w") as file:
            file.write(commit.text())
            file.flush()
            os.fsync(file.fileno())
        os.replace(temporary, self.commit_path)
        self.commit = commit

    # tile

    def _read_pointers(self):
        results = self.control.transact([Operation.read(REG_SPY_WRITE), Operation.read(REG_SPY_READ)])
        for result in results:
            self.control.check(result)
        return results[0].data & POINTER_MASK, results[1].data & POINTER_MASK

    def _adopt(self, read_pointer, reason):
        self.totals.resets += 1
        self.log(f"drain: {reason}; continuing from SPY_READ 0x{read_pointer:06x}")
        length = self.commit.length
        self._write_commit(Commit(read_pointer, length, read_pointer, length))

    def _start(self):
        write_pointer, read_pointer = self._read_pointers()
        commit = self.commit
        if commit is None:
            self._write_commit(Commit(read_pointer, 0, read_pointer, 0))
        elif read_pointer == commit.pointer:
            pass
        elif read_pointer == commit.previous:
            result = self.control.transact([Operation.write(REG_SPY_READ, commit.pointer)])[0]
            if result.status == 0:
                self.log(f"drain: last commit finished, SPY_READ 0x{commit.pointer:06x}")
            else:
                self._adopt(read_pointer, f"SPY_READ 0x{commit.pointer:06x} of the last commit refused "
                                          f"({status_text(result.status)}), so the ring was reset")
        else:
            self._adopt(read_pointer, f"SPY_READ 0x{read_pointer:06x} differs from the last commit "
                                      f"0x{commit.pointer:06x}, so the ring was reset or drained by another reader")
        self.restarted = False
        self.pointers = self._read_pointers()

    def _fetch(self, requests):
        fetched = PassData(len(requests))
        clients = self.clients[:max(1, min(len(self.clients), len(requests)))]
        if all(isinstance(client, Client) for client in clients):
            self._fetch_side_by_side(requests, fetched, clients)
        else:
            # stand-ins for the tile offer transact alone
            for index, request in enumerate(requests):
                fetched.replies[index] = clients[0].transact(request)
        fetched.take()
        return fetched.finish()

    def _fetch_side_by_side(self, requests, fetched, clients):
        queue = iter(range(len(requests)))
        flight = {}
        errors = []
        selector = selectors.DefaultSelector()

        def post(client):
            index = None if errors else next(queue, None)
            if index is not None:
                try:
                    client.submit(requests[index], unpack=False)
                    flight[client] = index
                    return
                except Exception as error:
                    errors.append(error)
            # a late duplicate on the socket of an idle session would otherwise wake every select
            selector.unregister(client.socket)

        def step(client):
            try:
                results = client.poll()
            except Exception as error:
                del flight[client]
                errors.append(error)
                selector.unregister(client.socket)
                return
            if results is not None:
                fetched.replies[flight.pop(client)] = results
                post(client)

        # The sessions share this thread. With a thread each, every reply had to win the
        # interpreter lock from the other threads, and three sessions were hardly faster than one.
        with selector:
            for client in clients:
                selector.register(client.socket, selectors.EVENT_READ, client)
                post(client)
            while flight:
                deadline = min(client.pending.deadline for client in flight)
                for key, _ in selector.select(max(0.0, deadline - time.monotonic())):
                    step(key.data)
                now = time.monotonic()
                if now >= deadline:
                    for client in [client for client in flight if client.pending.deadline <= now]:
                        step(client)

                # scan while the next replies are on their way
                fetched.take()
        if errors:
            raise errors[0]

    def run_pass(self):
        if self.restarted or self.commit is None:
            self._start()
        if self.pointers is None:
            self.pointers = self._read_pointers()
        write_pointer, read_pointer = self.pointers
        self.pointers = None
        if read_pointer != self.commit.pointer:
            self._adopt(read_pointer, f"SPY_READ moved from the committed 0x{self.commit.pointer:06x} "
                                      f"to 0x{read_pointer:06x}")

        report = PassReport(fill=((write_pointer - read_pointer) & POINTER_MASK) >> 1)
        report.growing = (self.last_fill is not None and report.fill > self.pass_words
                          and report.fill > self.last_fill)
        self.last_fill = report.fill
        words_wanted = min(report.fill, self.pass_words)
        if not words_wanted:
            return report

        requests = spy_requests(ring_segments(read_pointer, words_wanted))
        try:
            data, used, report.records, report.gaps = self._fetch(requests)
        except SpyReset as error:
            self.totals.resets += 1
            self.log(f"drain: {error}; the pass is discarded, the ring was reset")
            report.reset = True
            self._adopt_after_reset()
            return report

        if not used:
            report.records = report.gaps = 0
            return report
        report.words = used

        self.file.write(memoryview(data)[:4 * used])
        self.file.flush()
        os.fsync(self.file.fileno())
        length = self.commit.length + 4 * used
        pointer = (read_pointer + 2 * used) & POINTER_MASK
        self._write_commit(Commit(pointer, length, read_pointer, self.commit.length))

        results = self.control.transact([Operation.write(REG_SPY_READ, pointer), Operation.read(REG_SPY_WRITE),
                                         Operation.read(REG_SPY_READ)])
        for result in results[1:]:
            self.control.check(result)
        self.pointers = (results[1].data & POINTER_MASK, results[2].data & POINTER_MASK)
        if results[0].status == 4:
            self.totals.resets += 1
            self.log(f"drain: SPY_READ 0x{pointer:06x} refused ({status_text(4)}); the pass is discarded "
                     "back to the last commit, the ring was reset")
            previous_length = self.commit.previous_length
            self._truncate(previous_length)
            read_pointer = self.pointers[1]
            self._write_commit(Commit(read_pointer, previous_length, read_pointer, previous_length))
            return PassReport(fill=report.fill, reset=True, growing=report.growing)
        self.control.check(results[0])

        self.totals.words += used
        self.totals.records += report.records
        self.totals.gaps += report.gaps
        return report

    def _adopt_after_reset(self):
        _, read_pointer = self._read_pointers()
        length = self.commit.length
        self._write_commit(Commit(read_pointer, length, read_pointer, length))

    def _request_stop(self, *arguments):
        self.stop_requested = True

    def run(self, duration=None, until_empty=False, interval=0.05, report=1.0, out=None):
        out = out or (lambda text: print(text, flush=True))
        handler = None
        if threading.current_thread() is threading.main_thread():
            handler = signal.signal(signal.SIGINT, self._request_stop)
        try:
            start = last_report = time.monotonic()
            words_at_report = self.totals.words
            fill = 0
            fill_at_report = None
            while not self.stop_requested:
                result = self.run_pass()
                self.totals.passes += 1
                fill = result.fill
                if fill_at_report is None:
                    fill_at_report = fill
                now = time.monotonic()
                if now - last_report >= report:
                    rate = 4 * (self.totals.words - words_at_report) / (now - last_report)
                    out(self._report_line(fill, rate))
                    if fill > self.pass_words and fill > fill_at_report:
                        self.log(f"warning: spy fill growing, {mb(4 * fill)} MB ({100 * 4 * fill / RING_BYTES:.1f} %), "
                                 f"up {mb(4 * (fill - fill_at_report))} MB since the last report")
                    last_report, words_at_report, fill_at_report = now, self.totals.words, fill
                if duration is not None and now - start >= duration:
                    break
                if not result.words and not result.reset:
                    if until_empty:
                        break
                    time.sleep(interval)
            elapsed = time.monotonic() - start
            out(self._report_line(fill, 4 * self.totals.words / elapsed if elapsed > 0 else 0.0) + "  (whole run)")
        finally:
            if handler is not None:
                signal.signal(signal.SIGINT, handler)
        return 6 if self.totals.resets else 0

    def _report_line(self, fill, rate):
        return (f"fill {mb(4 * fill)} MB ({100 * 4 * fill / RING_BYTES:.1f} %)  drained {rate / 1e6:.2f} MB/s  "
                f"file {mb(self.commit.length if self.commit else 0, 1)} MB  records {self.totals.records} "
                f"gaps {self.totals.gaps}")


def mb(value, digits=2):
    return f"{value / 1e6:.{digits}f}"
