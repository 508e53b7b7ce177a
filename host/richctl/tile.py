import re
import time
from dataclasses import dataclass

from . import registers
from .client import (BLOCK_READ, NoReply, Operation, OperationRefused, OutcomeUnknown, RichctlError,
                     SessionRenewed, status_text)

ID_VALUE = 0x52494348
# the reset and frame counts that the tool relies on came with 0x00020200; the link test and
# REQUEST_DROPS need 0x00020300
OLDEST_VERSION = 0x00020200
CURRENT_VERSION = 0x00020300
DOMAINS = ("core", "left", "right", "sdram", "ethernet")
OUTCOMES = ("none", "up", "no-tap", "comma")

REG_ID = registers.address("ID")
REG_VERSION = registers.address("VERSION")
REG_CONTROL = registers.address("CONTROL")
REG_STATUS = registers.address("STATUS")
REG_MDIO_COMMAND = registers.address("MDIO_COMMAND")
REG_MDIO_STATUS = registers.address("MDIO_STATUS")
REG_MDIO_COUNT = registers.address("MDIO_COUNT")
REG_REQUEST_DROPS = registers.address("REQUEST_DROPS")

MDIO_WRITE, MDIO_READ = 1, 2
MDIO_BUSY = 1 << 31
MDIO_NO_RESPONSE = 1 << 30
MDIO_TAG = 0x0FFF0000


@dataclass
class Status:
    value: int
    run: bool
    core_ready: bool
    clock_good: bool
    substitute: bool
    pll_lock: tuple
    link_up: tuple
    link_active: tuple
    event_held: bool = False
    version: int = None
    request_drops: int = None


def decode_status(value, control=0):
    return Status(value, bool(control & 1), bool(value & 1), bool(value >> 1 & 1), bool(value >> 2 & 1),
                  tuple(bool(value >> (3 + n) & 1) for n in range(4)),
                  tuple(bool(value >> (8 + i) & 1) for i in range(8)),
                  tuple(bool(value >> (16 + i) & 1) for i in range(8)),
                  bool(value >> 24 & 1))


@dataclass
class Eye:
    up: bool
    outcome: int
    good_taps: int
    first: int
    last: int
    chosen: int

    @property
    def outcome_name(self):
        return OUTCOMES[self.outcome]


def decode_eye(value):
    return Eye(bool(value >> 31 & 1), value >> 29 & 3, value >> 21 & 0xFF, value >> 7 & 0x7F,
               value >> 14 & 0x7F, value & 0x7F)


@dataclass
class Counters:
    link_count: list
    receiver_count: list
    events_out: int
    late_count: int
    spy_gaps: int
    eyes: list
    link_scans: list
    link_drops: list


def read_table(path):
    entries = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2 or not all(re.fullmatch(r"(0[xX])?[0-9A-Fa-f]{1,8}", f) for f in fields):
                raise ValueError(f"{path}:{number}: expected 'ADDRESS VALUE' in hexadecimal, read {line.strip()!r}")
            entries.append((int(fields[0], 16), int(fields[1], 16)))
    return entries


def register_address(register):
    if isinstance(register, int):
        return register
    text = register.strip()
    if re.fullmatch(r"0[xX][0-9A-Fa-f]+|\d+", text):
        return int(text, 0)
    return registers.address(text)


def mdio_command(operation, phy, register, data=0):
    if not 0 <= phy < 32 or not 0 <= register < 32 or not 0 <= data < 1 << 16:
        raise ValueError("PHY and register addresses are 5 bits, data 16 bits")
    return operation << 26 | phy << 21 | register << 16 | data


class Tile:
    def __init__(self, client, *, attempts=None, ready_wait=1.0, mdio_wait=1.0, log=None):
        self.client = client
        self.attempts = attempts if attempts is not None else max(1, client.retries)
        self.ready_wait = ready_wait
        self.mdio_wait = mdio_wait
        self.log = log

    def _note(self, text):
        if self.log:
            self.log(f"richctl: {text}")

    def _reads(self, addresses):
        results = self.client.transact([Operation.read(a) for a in addresses])
        return [self.client.check(result).data for result in results]

    # identity and registers

    def identity(self):
        return tuple(self._reads([REG_ID, REG_VERSION]))

    def status(self):
        """STATUS and CONTROL decoded, with VERSION and, from 0x00020300 on, REQUEST_DROPS."""
        results = self.client.transact([Operation.read(a) for a in (REG_STATUS, REG_CONTROL, REG_VERSION,
                                                                    REG_REQUEST_DROPS)])
        value, control, version = (self.client.check(result).data for result in results[:3])
        status = decode_status(value, control)
        status.version = version
        if version >= CURRENT_VERSION:
            status.request_drops = self.client.check(results[3]).data
        else:
            status.event_held = False
        return status

    def read(self, register):
        return self.client.read(register_address(register))

    def write(self, register, value):
        address = register_address(register)
        if not Operation.write(address, value).idempotent:
            raise ValueError("MDIO_COMMAND and the reset bits of CONTROL are written by phy_write, "
                             "phy_read and reset")
        self.client.write(address, value)

    # tables

    def load(self, entries):
        operations = [Operation.write(address, value) for address, value in entries]
        for op in operations:
            if not op.idempotent:
                raise ValueError(f"table entry 0x{op.address:08x} 0x{op.data:08x} is not a plain write")
        for op, result in zip(operations, self.client.execute(operations)):
            if result.status != 0:
                raise OperationRefused(f"write of {registers.name_of(op.address)}: {status_text(result.status)}",
                                       result)

    def verify(self, entries):
        operations, runs = [], []
        start = 0
        while start < len(entries):
            end = start + 1
            while (end < len(entries) and end - start < 256
                   and entries[end][0] == entries[end - 1][0] + 1):
                end += 1
            first = entries[start][0]
            operations.append(Operation.block_read(first, end - start) if end - start > 1 else Operation.read(first))
            runs.append(entries[start:end])
            start = end
        mismatches = []
        for op, run, result in zip(operations, runs, self.client.execute(operations)):
            if result.status != 0:
                raise OperationRefused(f"read of {registers.name_of(op.address)}: {status_text(result.status)}",
                                       result)
            values = result.words if op.kind == BLOCK_READ else [result.data]
            mismatches += [(address, expected, value)
                           for (address, expected), value in zip(run, values) if expected != value]
        return mismatches

    # run control

    def _set_run(self, run):
        results = self.client.transact([Operation.write(REG_CONTROL, int(run)), Operation.read(REG_CONTROL)])
        if run and results[0].status == 2:
            raise OperationRefused("run start refused with status 2, because a bit of LINK_TEST is set or a link "
                                   "domain still sees one", results[0])
        for result in results:
            self.client.check(result)
        if results[1].data & 1 != int(run):
            raise RichctlError(f"run bit reads {results[1].data & 1} after a write of {int(run)}")

    def start(self):
        self._set_run(True)

    def stop(self):
        self._set_run(False)

    # commands that are not idempotent

    def _counts_again(self, reads, what):
        """Counts read in a new session after a lost reply; no answer leaves the outcome unknown."""
        try:
            return self._reads(reads)
        except (NoReply, SessionRenewed, OperationRefused) as error:
            raise OutcomeUnknown(f"{what}: reply lost and the count cannot be read ({error})") from error

    def reset(self, domains, wait=True):
        indices = []
        for domain in domains:
            if domain not in DOMAINS:
                raise ValueError(f"domain '{domain}' is not one of {', '.join(DOMAINS)}")
            if DOMAINS.index(domain) not in indices:
                indices.append(DOMAINS.index(domain))
        if not indices:
            raise ValueError("no domain given")
        counters = [registers.address(f"RESET_COUNT[{d}]") for d in indices]
        what = "reset of " + ", ".join(DOMAINS[d] for d in indices)

        control, *before = self._reads([REG_CONTROL] + counters)
        value = control & 1
        for d in indices:
            value |= 1 << (d + 1)
        outcome = None
        for attempt in range(1, self.attempts + 1):
            operations = [Operation.read(a) for a in counters] + [Operation.write(REG_CONTROL, value)]
            try:
                results = self.client.transact(operations)
            except (NoReply, SessionRenewed) as error:
                self._note(f"{what}: reply lost ({error}), reading the reset counts")
                now = self._counts_again(counters, what)
                steps = [(n - b) & 0xFFFFFFFF for b, n in zip(before, now)]
                if any(step > 1 for step in steps):
                    raise OutcomeUnknown(f"{what}: counts moved from {before} to {now}, more than this "
                                         "command can explain")
                if all(step == 1 for step in steps):
                    outcome = {DOMAINS[d]: (b, n) for d, b, n in zip(indices, before, now)}
                    break
                self._note(f"{what}: counts {now} show it did not run, attempt {attempt + 1}")
                before = now
                continue
            for result in results:
                self.client.check(result)
            seen = [result.data for result in results[:-1]]
            outcome = {DOMAINS[d]: (s, (s + 1) & 0xFFFFFFFF) for d, s in zip(indices, seen)}
            break
        if outcome is None:
            raise RichctlError(f"{what}: not run in {self.attempts} attempts")
        if wait and 0 in indices:
            self.wait_core_ready()
        return outcome

    def wait_core_ready(self):
        start = time.monotonic()
        while True:
            status = decode_status(self._reads([REG_STATUS])[0])
            if status.core_ready:
                return time.monotonic() - start
            if time.monotonic() - start > self.ready_wait:
                raise RichctlError(f"core not ready {self.ready_wait} s after its reset")

    def _mdio_idle(self):
        start = time.monotonic()
        while True:
            count, status = self._reads([REG_MDIO_COUNT, REG_MDIO_STATUS])
            if not status & MDIO_BUSY:
                return count, status
            if time.monotonic() - start > self.mdio_wait:
                raise RichctlError(f"management frame still in progress after {self.mdio_wait} s")

    @staticmethod
    def _tag(command, status):
        mask = MDIO_TAG | (0xFFFF if command >> 26 & 3 == MDIO_WRITE else 0)
        return status & mask == command & mask

    def _mdio(self, command):
        what = f"management frame 0x{command:08x}"
        for attempt in range(1, self.attempts + 1):
            before, _ = self._mdio_idle()
            try:
                results = self.client.transact([Operation.read(REG_MDIO_COUNT),
                                                Operation.write(REG_MDIO_COMMAND, command)])
            except (NoReply, SessionRenewed) as error:
                self._note(f"{what}: reply lost ({error}), reading MDIO_COUNT and MDIO_STATUS")
                try:
                    now, status = self._mdio_idle()
                except (NoReply, SessionRenewed, OperationRefused) as lost:
                    raise OutcomeUnknown(f"{what}: reply lost and MDIO_COUNT cannot be read ({lost})") from lost
                step = (now - before) & 0xFFFFFFFF
                if step > 1:
                    raise OutcomeUnknown(f"{what}: MDIO_COUNT moved from {before} to {now}, so other "
                                         "clients' frames hide whether it ran")
                if step == 0 or not self._tag(command, status):
                    self._note(f"{what}: MDIO_COUNT {now} and the tag show it did not run")
                    continue
            else:
                self.client.check(results[0])
                if results[1].status == 5:
                    self._note(f"{what}: another frame in progress, attempt {attempt + 1}")
                    continue
                self.client.check(results[1])

            status = self._mdio_done(command)
            if status is not None:
                return status
            self._note(f"{what}: its result was overwritten by another frame, run again")
        raise RichctlError(f"{what}: not completed in {self.attempts} attempts")

    def _mdio_done(self, command):
        """MDIO_STATUS of a frame that ran, or None when another frame has overwritten a read."""
        _, status = self._mdio_idle()
        if self._tag(command, status):
            return status
        if command >> 26 & 3 == MDIO_WRITE:
            return command & 0x0FFFFFFF
        return None

    def phy_read(self, phy, register):
        status = self._mdio(mdio_command(MDIO_READ, phy, register))
        if status & MDIO_NO_RESPONSE:
            raise OperationRefused(f"phy {phy} register {register}: no response", None)
        return status & 0xFFFF

    def phy_write(self, phy, register, value):
        self._mdio(mdio_command(MDIO_WRITE, phy, register, value))

    # counters

    def counters(self):
        groups = [("LINK_COUNT", 32), ("EVENTS_OUT", 3), ("RECEIVER_COUNT", 40), ("LINK_EYE", 24)]
        operations = [Operation.block_read(registers.REGISTERS[name].base, count) for name, count in groups]
        words = []
        for op, result in zip(operations, self.client.transact(operations)):
            if result.status != 0:
                raise OperationRefused(f"read of {registers.name_of(op.address)}: {status_text(result.status)}",
                                       result)
            words.append(result.words)
        links, events, receivers, eyes = words
        return Counters([links[4 * i:4 * i + 4] for i in range(8)],
                        [receivers[5 * i:5 * i + 5] for i in range(8)],
                        events[0], events[1], events[2],
                        [decode_eye(value) for value in eyes[0:8]], eyes[8:16], eyes[16:24])
