import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "host"))
from richctl.client import (NoReply, OperationRefused, OutcomeUnknown, Result, SessionRenewed,  # noqa: E402
                            WRITE)
from richctl.tile import Tile, mdio_command  # noqa: E402

CONTROL, MDIO_COMMAND, MDIO_STATUS, MDIO_COUNT, RESET_COUNT = 0x02, 0x30, 0x31, 0x32, 0x38


class StubTile:
    """Register behaviour of the counts, with a reply that can be lost before or after execution."""

    def __init__(self):
        self.values = {CONTROL: 1, MDIO_STATUS: 0, MDIO_COUNT: 7, MDIO_COMMAND: 0}
        self.values.update({RESET_COUNT + d: 100 + d for d in range(5)})
        self.phy = {(1, 2): 0x0141}
        self.executed = []
        self.losses = []
        self.retries = 3

    def command(self, value, by="tool"):
        if value & 0x0C000000 == 0:
            return 4
        self.values[MDIO_COUNT] += 1
        self.values[MDIO_COMMAND] = value & 0x0FFFFFFF
        phy, register = value >> 21 & 31, value >> 16 & 31
        data = self.phy.get((phy, register), 0xFFFF) if value >> 26 & 3 == 2 else value & 0xFFFF
        self.values[MDIO_STATUS] = value & 0x0FFF0000 | data
        self.executed.append((by, "mdio", value))
        return 0

    def control(self, value, by="tool"):
        for d in range(5):
            if value >> (d + 1) & 1:
                self.values[RESET_COUNT + d] += 1
        self.values[CONTROL] = value & 1
        self.executed.append((by, "control", value))

    def execute(self, operations):
        results = []
        for op in operations:
            status, data = 0, op.data
            if op.kind == WRITE and op.address == CONTROL:
                self.control(op.data)
            elif op.kind == WRITE and op.address == MDIO_COMMAND:
                status = self.command(op.data)
            elif op.kind == WRITE:
                self.values[op.address] = op.data
            else:
                data = self.values.get(op.address, 0)
            results.append(Result(op.kind, status, 1, op.address, data))
        return results

    def transact(self, operations):
        if any(not op.idempotent for op in operations) and self.losses:
            when, other = self.losses.pop(0)
            if when == "after":
                self.execute(operations)
            if other:
                other(self)
            if when == "renewed":
                raise SessionRenewed("replaced", operations)
            raise NoReply("lost")
        return self.execute(operations)

    @staticmethod
    def check(result):
        if result.status:
            raise OperationRefused("refused", result)
        return result


def own(stub):
    return [entry for entry in stub.executed if entry[0] == "tool"]


@pytest.mark.parametrize("when", ["after", "before", "renewed"])
def test_reset_with_lost_reply_runs_once(when):
    stub = StubTile()
    stub.losses = [(when, None)]
    outcome = Tile(stub).reset(["core", "sdram"], wait=False)
    assert own(stub) == [("tool", "control", 0b10011)]
    assert outcome == {"core": (100, 101), "sdram": (103, 104)}
    assert stub.values[CONTROL] == 1


def test_reset_not_run_while_another_client_reset_another_domain():
    stub = StubTile()
    stub.losses = [("before", lambda s: s.control(0b100, by="other"))]
    outcome = Tile(stub).reset(["core", "sdram"], wait=False)
    assert own(stub) == [("tool", "control", 0b10011)]
    assert outcome["core"] == (100, 101)


def test_reset_ambiguous_counts():
    stub = StubTile()
    stub.losses = [("after", lambda s: s.control(0b11, by="other"))]
    with pytest.raises(OutcomeUnknown, match="more than this command"):
        Tile(stub).reset(["core"], wait=False)
    assert len(own(stub)) == 1


def test_reset_attempts_are_bounded():
    stub = StubTile()
    stub.losses = [("before", None)] * 5
    with pytest.raises(Exception, match="not run in 3 attempts"):
        Tile(stub, attempts=3).reset(["left"], wait=False)
    assert own(stub) == []


@pytest.mark.parametrize("when", ["after", "before", "renewed"])
def test_phy_write_with_lost_reply_runs_once(when):
    stub = StubTile()
    stub.losses = [(when, None)]
    Tile(stub).phy_write(1, 0, 0x1340)
    assert own(stub) == [("tool", "mdio", mdio_command(1, 1, 0, 0x1340))]


def test_phy_read_not_run_while_another_client_read():
    stub = StubTile()
    stub.losses = [("before", lambda s: s.command(mdio_command(2, 1, 1), by="other"))]
    assert Tile(stub).phy_read(1, 2) == 0x0141
    assert own(stub) == [("tool", "mdio", mdio_command(2, 1, 2))]


def test_phy_write_ambiguous_counts():
    stub = StubTile()
    stub.losses = [("after", lambda s: s.command(mdio_command(2, 1, 1), by="other"))]
    with pytest.raises(OutcomeUnknown, match="MDIO_COUNT moved from 7 to 9"):
        Tile(stub).phy_write(1, 0, 0x1340)
    assert len(own(stub)) == 1


def test_phy_read_result_overwritten_is_read_again():
    stub = StubTile()
    original = stub.execute
    state = {"interfered": False}

    def execute(operations):
        results = original(operations)
        if any(op.address == MDIO_COMMAND for op in operations) and not state["interfered"]:
            state["interfered"] = True
            stub.command(mdio_command(2, 1, 1), by="other")
        return results

    stub.execute = execute
    assert Tile(stub).phy_read(1, 2) == 0x0141
    assert own(stub) == [("tool", "mdio", mdio_command(2, 1, 2))] * 2


def test_lost_count_read_is_unknown():
    stub = StubTile()
    stub.losses = [("after", None)]
    original = stub.execute
    calls = {"n": 0}

    def execute(operations):
        calls["n"] += 1
        if calls["n"] > 2:
            raise NoReply("gone")
        return original(operations)

    stub.execute = execute
    with pytest.raises(OutcomeUnknown, match="cannot be read"):
        Tile(stub).reset(["right"], wait=False)


def test_phy_write_not_run_while_another_client_read():
    stub = StubTile()
    stub.losses = [("before", lambda s: s.command(mdio_command(2, 1, 0), by="other"))]
    Tile(stub).phy_write(1, 0, 0x1340)
    assert own(stub) == [("tool", "mdio", mdio_command(1, 1, 0, 0x1340))]
