import selectors
import socket
import struct
import sys
import time
from dataclasses import dataclass, field

HOST = "192.168.10.20"
PORT = 50200
LIMIT = 1472
MAGIC = 0x5254
VERSION = 1

OPEN, TRANSACT, CLOSE = 1, 2, 3
READ, WRITE, BLOCK_READ = 1, 2, 3
BLOCK_WORDS = 256

HEADER = struct.Struct(">HBBIIHBB")
OPERATION = struct.Struct(">BBHII")

REG_CONTROL = 0x0002
REG_MDIO_COMMAND = 0x0030
CONTROL_RESETS = 0x3E

STATUS_NAMES = {0: "done", 1: "core not ready", 2: "refused during run", 3: "no such register",
                4: "out of range", 5: "management frame in progress"}


class RichctlError(Exception):
    pass


class NoReply(RichctlError):
    pass


class ProtocolError(RichctlError):
    pass


class SessionRenewed(RichctlError):
    def __init__(self, message, operations):
        super().__init__(message)
        self.operations = operations


class OperationRefused(RichctlError):
    def __init__(self, message, result):
        super().__init__(message)
        self.result = result


class OutcomeUnknown(RichctlError):
    pass


@dataclass(frozen=True)
class Operation:
    kind: int
    address: int
    data: int = 0
    count: int = 1

    def __post_init__(self):
        if self.kind not in (READ, WRITE, BLOCK_READ):
            raise ValueError(f"operation type {self.kind}")
        if self.kind == BLOCK_READ and not 1 <= self.count <= BLOCK_WORDS:
            raise ValueError(f"block read of {self.count} words, 1 to {BLOCK_WORDS} allowed")
        if self.kind != BLOCK_READ and self.count != 1:
            raise ValueError("a read or write has a word count of 1")
        if not 0 <= self.address < 1 << 32 or not 0 <= self.data < 1 << 32:
            raise ValueError("address and data are 32-bit")

    @classmethod
    def read(cls, address):
        return cls(READ, address)

    @classmethod
    def write(cls, address, value):
        return cls(WRITE, address, value)

    @classmethod
    def block_read(cls, address, count):
        return cls(BLOCK_READ, address, 0, count)

    @property
    def request_bytes(self):
        return OPERATION.size

    @property
    def reply_bytes(self):
        return OPERATION.size + (4 * self.count if self.kind == BLOCK_READ else 0)

    @property
    def idempotent(self):
        if self.kind != WRITE:
            return True
        if self.address == REG_MDIO_COMMAND:
            return False
        return not (self.address == REG_CONTROL and self.data & CONTROL_RESETS)


@dataclass
class Result:
    kind: int
    status: int
    count: int
    address: int
    data: int
    words: list = field(default_factory=list)
    raw: bytes = b""


@dataclass
class Reply:
    command: int
    session: int
    sequence: int
    status: int
    results: list


def encode_request(command, session, sequence, operations):
    parts = [HEADER.pack(MAGIC, VERSION, command, session, sequence, len(operations), 0, 0)]
    parts += [OPERATION.pack(op.kind, 0, op.count, op.address, op.data) for op in operations]
    return b"".join(parts)


def decode_reply(datagram, unpack=True):
    if len(datagram) < HEADER.size:
        raise ProtocolError(f"reply of {len(datagram)} bytes")
    magic, version, command, session, sequence, count, status, _ = HEADER.unpack_from(datagram)
    if magic != MAGIC or version != VERSION or not command & 0x80:
        raise ProtocolError(f"not a reply: magic 0x{magic:04x} version {version} command 0x{command:02x}")
    results = []
    offset = HEADER.size
    for _ in range(count):
        if offset + OPERATION.size > len(datagram):
            raise ProtocolError("reply ends inside an operation")
        kind, op_status, words, address, data = OPERATION.unpack_from(datagram, offset)
        offset += OPERATION.size
        if kind == BLOCK_READ:
            end = offset + 4 * words
            if end > len(datagram):
                raise ProtocolError("reply ends inside a block read")
            raw = datagram[offset:end]
            block = list(struct.unpack(f">{words}I", raw)) if unpack else []
            results.append(Result(kind, op_status, words, address, data, block, raw))
            offset = end
        else:
            results.append(Result(kind, op_status, words, address, data))
    if offset != len(datagram):
        raise ProtocolError(f"{len(datagram) - offset} bytes after the last operation")
    return Reply(command & 0x7F, session, sequence, status, results)


def pack(operations):
    """Split operations, in order, into requests whose request and reply fit the limit."""
    requests, current = [], []
    request_bytes = reply_bytes = HEADER.size
    for op in operations:
        if HEADER.size + op.reply_bytes > LIMIT:
            raise ValueError(f"operation of {op.reply_bytes} reply bytes exceeds the limit")
        if current and (request_bytes + op.request_bytes > LIMIT or reply_bytes + op.reply_bytes > LIMIT):
            requests.append(current)
            current, request_bytes, reply_bytes = [], HEADER.size, HEADER.size
        current.append(op)
        request_bytes += op.request_bytes
        reply_bytes += op.reply_bytes
    if current:
        requests.append(current)
    return requests


def status_text(status):
    return f"status {status} ({STATUS_NAMES.get(status, 'unknown')})"


class Exchange:
    __slots__ = ("command", "session", "sequence", "operations", "unpack", "datagram", "attempt",
                 "wrong_sequence", "renewals", "deadline")

    def __init__(self, command, session, sequence, operations=(), unpack=True, renewals=0):
        self.command = command
        self.session = session
        self.sequence = sequence
        self.operations = operations
        self.unpack = unpack
        self.datagram = encode_request(command, session, sequence, operations)
        self.attempt = 0
        self.wrong_sequence = 0
        self.renewals = renewals
        self.deadline = 0.0


class Client:
    def __init__(self, host=HOST, port=PORT, *, timeout=0.2, retries=5, local=("", 0), log=None):
        self.host = host
        self.port = port
        self.timeout = timeout
        self.retries = retries
        self.log = log
        self.session = None
        self.sequence = 0
        self.pending = None
        self.counts = {"requests": 0, "retransmissions": 0, "ignored": 0, "sessions": 0}
        self.address = (socket.gethostbyname(host), port)
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(local)
        self.socket.setblocking(False)
        self.selector = selectors.DefaultSelector()
        self.selector.register(self.socket, selectors.EVENT_READ)

    def __enter__(self):
        self.open()
        return self

    def __exit__(self, *exception):
        self.close()

    def _note(self, text):
        if self.log:
            self.log(f"richctl: {text}")

    # one request in flight
    def _send(self, exchange):
        self.socket.sendto(exchange.datagram, self.address)
        exchange.deadline = time.monotonic() + self.timeout

    def _resend(self, exchange):
        if exchange.attempt >= self.retries:
            if exchange.wrong_sequence and exchange.wrong_sequence >= self.retries + 1:
                raise ProtocolError(f"every transmission of sequence {exchange.sequence} answered with "
                                    "status 2 (wrong sequence)")
            raise NoReply(f"no reply from {self.address[0]}:{self.address[1]} after "
                          f"{self.retries + 1} transmissions of {self.timeout} s")
        exchange.attempt += 1
        self.counts["retransmissions"] += 1
        self._note(f"no reply to command {exchange.command} session 0x{exchange.session:08x} "
                   f"sequence {exchange.sequence}, sent again")
        self._send(exchange)

    def _receive(self, exchange):
        while True:
            try:
                data, source = self.socket.recvfrom(65536)
            except BlockingIOError:
                return None
            except ConnectionRefusedError:
                continue
            reply = self._match(data, source, exchange)
            if reply is None:
                continue
            if reply.status == 2:
                exchange.wrong_sequence += 1
                self.counts["ignored"] += 1
                self._note(f"status 2 to session 0x{exchange.session:08x} sequence {exchange.sequence} ignored")
                continue
            return reply

    def _exchange(self, exchange):
        self._send(exchange)
        while True:
            reply = self._receive(exchange)
            if reply is not None:
                return reply
            left = exchange.deadline - time.monotonic()
            if left <= 0:
                self._resend(exchange)
            else:
                self.selector.select(left)

    def _match(self, data, source, exchange):
        if source != self.address:
            self.counts["ignored"] += 1
            self._note(f"datagram from {source[0]}:{source[1]} ignored")
            return None
        try:
            reply = decode_reply(data, exchange.unpack)
        except ProtocolError as error:
            self.counts["ignored"] += 1
            self._note(f"malformed datagram ignored: {error}")
            return None
        if reply.command != exchange.command:
            matched = False
        elif exchange.command == OPEN:
            matched = True
        elif reply.status == 2:
            matched = reply.session == exchange.session
        else:
            matched = reply.session == exchange.session and reply.sequence == exchange.sequence
        if not matched:
            self.counts["ignored"] += 1
            self._note(f"stray reply command {reply.command} session 0x{reply.session:08x} "
                       f"sequence {reply.sequence} status {reply.status} ignored")
            return None
        return reply

    def _discard_pending(self):
        try:
            while True:
                self.socket.recvfrom(65536)
                self.counts["ignored"] += 1
        except (BlockingIOError, ConnectionRefusedError):
            pass

    def open(self):
        # a late reply to an earlier open would name a session that the tile has replaced
        self._discard_pending()
        self.session = None
        self.pending = None
        self.counts["requests"] += 1
        reply = self._exchange(Exchange(OPEN, 0, 0))
        if reply.status != 0:
            raise ProtocolError(f"open answered with reply status {reply.status}")
        self.session = reply.session
        self.sequence = reply.sequence
        self.counts["sessions"] += 1
        self._note(f"session 0x{self.session:08x} opened")
        return self.session

    def close(self):
        try:
            if self.session is not None:
                sequence = (self.sequence + 1) & 0xFFFFFFFF
                self.counts["requests"] += 1
                self._exchange(Exchange(CLOSE, self.session, sequence))
        except RichctlError:
            pass
        finally:
            self.session = None
            self.pending = None
            self.selector.close()
            self.socket.close()

    def transact(self, operations):
        self.submit(operations)
        while True:
            results = self.poll()
            if results is not None:
                return results
            self.selector.select(max(0.0, self.pending.deadline - time.monotonic()))

    def submit(self, operations, *, unpack=True):
        operations = list(operations)
        if (HEADER.size + OPERATION.size * len(operations) > LIMIT
                or HEADER.size + sum(op.reply_bytes for op in operations) > LIMIT):
            raise ValueError(f"{len(operations)} operations exceed one request of {LIMIT} bytes")
        if self.pending is not None:
            raise RuntimeError(f"session 0x{self.session:08x} already has a request in flight")
        if self.session is None:
            self.open()
        self._post(operations, unpack, 0)

    def _post(self, operations, unpack, renewals):
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        self.pending = Exchange(TRANSACT, self.session, self.sequence, operations, unpack, renewals)
        self.counts["requests"] += 1
        self._send(self.pending)

    def poll(self):
        exchange = self.pending
        try:
            reply = self._receive(exchange)
            if reply is None:
                if time.monotonic() >= exchange.deadline:
                    self._resend(exchange)
                return None
        except NoReply:
            self.pending = None
            self.session = None
            raise
        except RichctlError:
            self.pending = None
            raise

        self.pending = None
        if reply.status == 0:
            return self._results(reply, exchange.operations)
        if reply.status == 3:
            raise ProtocolError(f"request of {len(exchange.operations)} operations answered as malformed")

        self._note(f"session 0x{exchange.session:08x} refused (status 1), opening a new one")
        self.session = None
        self.open()
        if not all(op.idempotent for op in exchange.operations):
            raise SessionRenewed(f"session 0x{exchange.session:08x} replaced before the reply to a command "
                                 "that is not idempotent", exchange.operations)
        renewals = exchange.renewals + 1
        if renewals > self.retries:
            raise ProtocolError(f"{renewals} new sessions refused in turn")
        self._post(exchange.operations, exchange.unpack, renewals)
        return None

    def _results(self, reply, operations):
        if len(reply.results) != len(operations):
            raise ProtocolError(f"reply holds {len(reply.results)} operations, the request {len(operations)}")
        for op, result in zip(operations, reply.results):
            if (result.kind, result.address, result.count) != (op.kind, op.address, op.count):
                raise ProtocolError(f"reply operation type {result.kind} address 0x{result.address:08x} "
                                    f"count {result.count} does not match the request")
        return reply.results

    def execute(self, operations):
        results = []
        for request in pack(operations):
            results += self.transact(request)
        return results

    @staticmethod
    def check(result):
        if result.status != 0:
            raise OperationRefused(f"address 0x{result.address:08x}: {status_text(result.status)}", result)
        return result

    def read(self, address):
        return self.check(self.transact([Operation.read(address)])[0]).data

    def write(self, address, value):
        self.check(self.transact([Operation.write(address, value)])[0])

    def read_block(self, address, count):
        operations = [Operation.block_read(address + start, min(BLOCK_WORDS, count - start))
                      for start in range(0, count, BLOCK_WORDS)]
        words = []
        for result in self.execute(operations):
            words += self.check(result).words
        return words


def stderr_log(text):
    print(text, file=sys.stderr)
