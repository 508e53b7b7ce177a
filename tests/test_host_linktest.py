import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

import pytest

from responder import Impairment, Responder, Tile
from responder.server import HEADER, OPERATION

ROOT = Path(__file__).resolve().parents[1]
HOST = Path(os.environ.get("RICHCTL_HOST", ROOT / "host"))
sys.path.insert(0, str(HOST))

from richctl.linktest import (CHARACTERS_WRAP, CharacterCount, LinkTestCheck, decode_counts,  # noqa: E402
                              error_rate, link_list, loop_map)

CONTROL = 0x0002
LINK_TEST = 0x0034
TEST_COUNT = 0x0180
WRITE = 2

IMPAIRED = Impairment(drop=0.10, duplicate=0.02, reorder=0.05, delay=(0.001, 0.03))
ROW = re.compile(r"^\s*(\d+) (link|lane \d)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+) (\S+)\s+(.*)$", re.M)


def richctl(responder, *arguments, timeout=60):
    command = [sys.executable, "-m", "richctl", "--host", "127.0.0.1", "--port", str(responder.port),
               "--timeout", "0.05", *arguments]
    environment = dict(os.environ, PYTHONPATH=str(HOST))
    return subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=timeout)


def rows(output):
    return {int(match.group(1)): match.groups()[1:] for match in ROW.finditer(output)}


def later(seconds, action):
    timer = threading.Timer(seconds, action)
    timer.start()
    return timer


def link_test_writes(tile):
    return [entry[3] for entry in tile.log if entry[1:3] == (WRITE, LINK_TEST)]


# A delay counted from the tool's launch raced its start-up on a loaded machine, so the
# action waits for the tool's first LINK_TEST write and counts from there.
def after_start(tile, seconds, action):
    def run():
        deadline = time.monotonic() + 30
        while time.monotonic() < deadline and not link_test_writes(tile):
            time.sleep(0.005)
        time.sleep(seconds)
        action()

    return later(0, run)


def operations_of(datagram):
    count = HEADER.unpack_from(datagram)[5] if len(datagram) >= HEADER.size else 0
    return [OPERATION.unpack_from(datagram, HEADER.size + n * OPERATION.size) for n in range(count)
            if HEADER.size + (n + 1) * OPERATION.size <= len(datagram)]


# library
def test_error_rate_and_its_upper_limit():
    assert error_rate(6, 1_000_000) == (6 / 8e6, False)
    assert error_rate(0, 1_000_000) == (3 / 8e6, True)
    assert error_rate(0, 0) == (None, False)


def test_count_words():
    counts = decode_counts([0x89ABCDEF, 0x1FF, 12, 0x10003, 0x20004, 3])
    assert counts.characters == 0xFF89ABCDEF and counts.bit_errors == 12
    assert (counts.losses, counts.drops, counts.locked, counts.seen) == (3, 4, True, True)


def test_characters_extended_across_wraps():
    # a rate at which one read interval covers 0.93 of the wrap
    count = CharacterCount(0, rate=2e12)
    wrap = CHARACTERS_WRAP
    values = [5, wrap * 9 // 10, 100, wrap // 2, 3, wrap * 8 // 10, 0]
    totals = [count.add(value, 0.5 * n, 0.5 * n + 0.01) for n, value in enumerate(values)]
    assert totals == [5, wrap * 9 // 10, wrap + 100, wrap * 3 // 2, 2 * wrap + 3, 2 * wrap + wrap * 8 // 10,
                      3 * wrap]


def test_count_that_falls_faster_than_a_wrap_is_a_restart():
    count = CharacterCount(3)
    count.add(50_000_000, 0.0, 0.01)
    with pytest.raises(LinkTestCheck, match="restarted"):
        count.add(1_000, 1.0, 1.01)


def test_reads_further_apart_than_a_wrap_period_fail():
    count = CharacterCount(3)
    count.add(0, 0.0, 0.01)
    with pytest.raises(LinkTestCheck, match="can wrap"):
        count.add(1_000, 50_000.0, 50_000.01)


def test_link_lists_and_loops():
    assert link_list("0,2-4", 8, "link") == [0, 2, 3, 4]
    assert link_list("all", 4, "lane") == [0, 1, 2, 3]
    assert loop_map(["0:5", "3:1"]) == {0: 5, 3: 1}
    for bad in (["4:1"], ["0:8"], ["0-5"], ["0:5", "1:5"], ["0:5", "0:6"]):
        with pytest.raises(ValueError):
            loop_map(bad)
    with pytest.raises(ValueError):
        link_list("2-9", 8, "link")


# the command against the responder
def test_linktest_counts_rates_and_states():
    tile = Tile()
    with Responder(tile, seed=31) as responder:
        with responder.lock:
            tile.checkers[3].pattern = False
        timer = after_start(tile, 0.3, lambda: [tile.checkers[1].inject(bit_errors=6, losses=2),
                                                tile.checkers[2].inject(bit_errors=1)])
        result = richctl(responder, "linktest", "--links", "0-3", "--duration", "1.0", "--interval", "0.2")
        timer.join()
        with responder.lock:
            checkers = [(c.characters, c.bit_errors, c.losses, c.drops) for c in tile.checkers]
            writes = link_test_writes(tile)
    assert result.returncode == 0, result.stdout + result.stderr
    assert writes == [0x00F, 0]
    assert len(re.findall(r"^test \d+\.\d s  locked 3 of 4 ", result.stdout, re.M)) == 5
    table = rows(result.stdout)
    assert sorted(table) == [0, 1, 2, 3]
    for link in range(3):
        characters, bit_errors, losses, drops = checkers[link]
        assert table[link][:6] == ("link", str(characters), str(bit_errors), str(losses), str(drops), "locked")
        assert 0.8 * 23.25e6 <= characters <= 1.2 * 23.25e6
        if bit_errors:
            assert table[link][6] == f"{bit_errors / (8 * characters):.2e}"
        else:
            assert table[link][6] == f"< {3 / (8 * characters):.2e}"
    assert table[3] == ("link", "0", "0", "0", "0", "unlocked", "-")
    assert "decoded-bit errors per data bit" in result.stdout


def test_linktest_extends_the_characters_count_across_its_wrap():
    tile = Tile()
    with Responder(tile, seed=32) as responder:
        with responder.lock:
            tile.checkers[6].start_characters = CHARACTERS_WRAP - 4_000_000
        result = richctl(responder, "linktest", "--links", "6", "--duration", "0.8", "--interval", "0.1")
        with responder.lock:
            characters = tile.checkers[6].characters
    assert result.returncode == 0, result.stdout + result.stderr
    assert characters > CHARACTERS_WRAP + 10_000_000
    assert rows(result.stdout)[6][1] == str(characters)


def test_linktest_reads_word_zero_first_in_one_request():
    tile = Tile()
    with Responder(tile, seed=33) as responder:
        reads = []

        def before(client, datagram):
            blocks = [(address, words) for kind, _, words, address, _ in operations_of(datagram) if kind == 3]
            if blocks:
                reads.append(blocks)
            return True

        responder.request_hook = before
        result = richctl(responder, "linktest", "--links", "1,4", "--duration", "0.5", "--interval", "0.1")
    assert result.returncode == 0, result.stderr
    assert len(reads) == 6
    assert all(blocks == [(TEST_COUNT + 8, 6), (TEST_COUNT + 32, 6)] for blocks in reads)


def test_lanes_looped_into_links_and_lanes_without_a_loop():
    tile = Tile()
    with Responder(tile, seed=34) as responder:
        with responder.lock:
            tile.loops = {0: 5, 2: 7}
            tile.checkers[6].pattern = False
        result = richctl(responder, "linktest", "--loop", "0:5", "--loop", "2:6", "--lanes", "3", "--duration",
                         "0.4", "--interval", "0.2")
        with responder.lock:
            writes = link_test_writes(tile)
            characters = tile.checkers[5].characters
    assert result.returncode == 0, result.stderr
    assert writes == [1 << 5 | 1 << 6 | 1 << 8 | 1 << 10 | 1 << 11, 0]
    table = rows(result.stdout)
    assert table[5][:6] == ("lane 0", str(characters), "0", "0", "0", "locked")
    # lane 2 runs into link 7 on the bench, and link 6 sees no pattern
    assert table[6][:6] == ("lane 2", "0", "0", "0", "0", "unlocked")
    assert "lanes 3 sent the pattern" in result.stdout


@pytest.mark.parametrize("moment", ["between reads", "during a read"])
def test_interrupt_ends_the_test_with_its_rows(moment):
    tile = Tile()
    with Responder(tile, seed=47) as responder:
        begun = time.monotonic()
        interrupted = threading.Event()

        def before(client, datagram):
            # reads are lost from 0.9 s until the interrupt, which so meets one in flight
            blocks = [address for kind, _, _, address, _ in operations_of(datagram) if kind == 3]
            lost = moment == "during a read" and time.monotonic() - begun > 0.9 and not interrupted.is_set()
            return not (blocks and lost)

        responder.request_hook = before
        command = [sys.executable, "-m", "richctl", "--host", "127.0.0.1", "--port", str(responder.port),
                   "--timeout", "0.05", "linktest", "--links", "0,1", "--interval", "0.05"]
        tool = subprocess.Popen(command, cwd=ROOT, env=dict(os.environ, PYTHONPATH=str(HOST)),
                                stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        time.sleep(1.05)
        tool.send_signal(signal.SIGINT)
        interrupted.set()
        output, errors = tool.communicate(timeout=30)
        with responder.lock:
            writes = link_test_writes(tile)
            characters = [checker.characters for checker in tile.checkers[:2]]
    assert tool.returncode == 0, output + errors
    assert writes == [0x003, 0]
    assert [int(row[1]) for _, row in sorted(rows(output).items())] == characters


def test_lanes_alone_are_read_by_nobody():
    tile = Tile()
    with Responder(tile, seed=46) as responder:
        reads = []
        responder.request_hook = lambda client, datagram: reads.extend(
            address for kind, _, _, address, _ in operations_of(datagram) if TEST_COUNT <= address < 0x01C0)
        result = richctl(responder, "linktest", "--lanes", "1", "--duration", "0.3", "--interval", "0.1")
        with responder.lock:
            writes = link_test_writes(tile)
    assert result.returncode == 0, result.stderr
    assert writes == [1 << 9, 0] and reads == []
    assert result.stdout == "lanes 1 sent the pattern, to be checked at the far end\n"


def test_linktest_stops_the_run_and_waits_for_the_events_to_leave():
    tile = Tile(drain_seconds=0.3, seen_seconds=0.05)
    with Responder(tile, seed=35) as responder:
        with responder.lock:
            tile.run = True
        refused = richctl(responder, "linktest", "--links", "0", "--duration", "0.2")
        with responder.lock:
            assert tile.run and link_test_writes(tile) == []
        result = richctl(responder, "linktest", "--links", "0", "--duration", "0.2", "--stop-run")
        started = richctl(responder, "start")
        with responder.lock:
            writes = link_test_writes(tile)
            refusals = [entry[4] for entry in tile.log if entry[1:3] == (WRITE, LINK_TEST)]
    assert refused.returncode == 1 and "--stop-run" in refused.stderr
    assert result.returncode == 0, result.stdout + result.stderr
    assert writes == [1, 0] and refusals == [0, 0]
    assert started.returncode == 0 and tile.run


def test_linktest_gives_up_while_the_tile_holds_an_event():
    tile = Tile()
    with Responder(tile, seed=36) as responder:
        with responder.lock:
            tile.held = True
        start = time.monotonic()
        result = richctl(responder, "linktest", "--links", "0", "--duration", "0.2", "--hold-wait", "0.3")
        waited = time.monotonic() - start
        with responder.lock:
            writes = link_test_writes(tile)
    assert result.returncode == 3 and "holds an event" in result.stderr
    assert writes == [] and waited < 5


def test_linktest_refused_write_of_link_test():
    tile = Tile()
    with Responder(tile, seed=37) as responder:
        def before(client, datagram):
            if any(kind == WRITE and address == LINK_TEST for kind, _, _, address, _ in operations_of(datagram)):
                tile.held = True
            return True

        responder.request_hook = before
        result = richctl(responder, "linktest", "--links", "2", "--duration", "0.2")
        with responder.lock:
            link_test = tile.link_test
    assert result.returncode == 1 and "status 2" in result.stderr
    assert link_test == 0


def test_linktest_refuses_a_running_test():
    tile = Tile()
    with Responder(tile, seed=38) as responder:
        with responder.lock:
            tile.access(WRITE, LINK_TEST, 0x100, "other")
        result = richctl(responder, "linktest", "--links", "2", "--duration", "0.2")
        with responder.lock:
            link_test = tile.link_test
    assert result.returncode == 1 and "0x01000100" in result.stderr
    assert link_test == 0x100


def test_linktest_on_an_older_tile():
    tile = Tile(version=0x00020200)
    with Responder(tile, seed=39) as responder:
        result = richctl(responder, "linktest", "--links", "0", "--duration", "0.2")
        identity = richctl(responder, "id")
    assert result.returncode == 4 and "0x00020200 has no link test" in result.stderr
    assert identity.returncode == 0


@pytest.mark.parametrize("other", [0x001, 0x000])
def test_linktest_fails_when_another_client_restarts_or_ends_the_test(other):
    tile = Tile()
    with Responder(tile, seed=40) as responder:
        def restart():
            with responder.lock:
                tile.access(WRITE, LINK_TEST, other, "other")

        timer = after_start(tile, 0.3, restart)
        result = richctl(responder, "linktest", "--links", "0", "--duration", "1.0", "--interval", "0.2")
        timer.join()
        with responder.lock:
            link_test = tile.link_test
    assert result.returncode == 4, result.stdout + result.stderr
    assert ("restarted" if other else "changed the test") in result.stderr
    assert link_test == 0


def test_linktest_reports_bits_still_seen_and_the_run_stays_refused():
    tile = Tile()
    with Responder(tile, seed=41) as responder:
        # link 3 loses its clock once its domain has seen the test, since a domain stopped
        # before it saw the bit keeps nothing to report
        def stop_when_seen():
            deadline = time.monotonic() + 30
            while time.monotonic() < deadline:
                with responder.lock:
                    if tile.seen_bits() >> 3 & 1:
                        tile.stop_domain(3)
                        return
                time.sleep(0.005)

        timer = later(0, stop_when_seen)
        result = richctl(responder, "linktest", "--links", "2,3", "--duration", "0.4", "--interval", "0.2",
                         "--hold-wait", "0.2")
        timer.join()
        refused = richctl(responder, "start")
        with responder.lock:
            tile.start_domain(3)
        started = richctl(responder, "start")
    assert result.returncode == 3 and "0x008 still seen" in result.stderr
    table = rows(result.stdout)
    assert table[2][5] == "locked" and table[3][5] == "unlocked"
    assert refused.returncode == 1 and "LINK_TEST" in refused.stderr
    assert started.returncode == 0


def test_linktest_through_a_core_reset_and_impairments():
    tile = Tile(core_reset_seconds=0.25)
    with Responder(tile, seed=42, requests=IMPAIRED, replies=IMPAIRED) as responder:
        def core_reset():
            with responder.lock:
                tile.pulse(0)
                tile.end_request()

        timer = after_start(tile, 0.2, core_reset)
        result = richctl(responder, "linktest", "--links", "all", "--duration", "1.2", "--interval", "0.1")
        timer.join()
        with responder.lock:
            characters = [checker.characters for checker in tile.checkers]
            writes = tile.writes.copy()
            stats = dict(responder.stats)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "core not ready, read skipped" in result.stdout
    assert [int(row[1]) for _, row in sorted(rows(result.stdout).items())] == characters
    assert writes[(LINK_TEST, 0xFF)] == 1 and writes[(LINK_TEST, 0)] == 1
    assert stats.get("requests dropped", 0) + stats.get("replies dropped", 0) > 0


@pytest.mark.parametrize("arguments, message", [
    ((), "no link or lane"),
    (("--loop", "4:1"), "lanes are 0 to 3"),
    (("--links", "0", "--interval", "50000"), "--interval"),
    (("--links", "0-8"), "outside 0 to 7"),
])
def test_linktest_usage_errors(arguments, message):
    tile = Tile()
    with Responder(tile, seed=43) as responder:
        result = richctl(responder, "linktest", *arguments)
        with responder.lock:
            writes = link_test_writes(tile)
    assert result.returncode == 2 and message in result.stderr
    assert writes == []


# status
def test_status_shows_request_drops_and_events_held():
    tile = Tile()
    with Responder(tile, seed=44) as responder:
        with responder.lock:
            tile.request_drops = 12
            tile.held = True
        result = richctl(responder, "status")
    assert result.returncode == 0, result.stderr
    assert re.search(r"^request drops\s+12$", result.stdout, re.M)
    assert re.search(r"^event held\s+yes$", result.stdout, re.M)
    assert re.search(r"^core ready\s+yes$", result.stdout, re.M)


@pytest.mark.parametrize("version, code", [(0x00020200, 0), (0x00020100, 4)])
def test_status_and_id_on_an_older_tile(version, code):
    tile = Tile(version=version)
    with Responder(tile, seed=45) as responder:
        status = richctl(responder, "status")
        identity = richctl(responder, "id")
    assert status.returncode == 0, status.stderr
    assert re.search(rf"^request drops\s+not kept by VERSION 0x{version:08x}$", status.stdout, re.M)
    assert re.search(r"^event held\s+no$", status.stdout, re.M)
    assert identity.returncode == code
