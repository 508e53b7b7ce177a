#!/usr/bin/env python3
"""The host tool against the simulated tile, one named run."""
import argparse
import os
import re
import signal
import socket
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# The tool's time-outs are wall seconds. They are set to this much simulated time at the
# speed that the simulation showed up to the bridge's first ARP reply, 1.7 times the longest
# request (121 map reads, 89.7 us from the request's last bit to the reply's last bit). A
# time-out that a slower simulation makes too short costs only a retransmission, which the
# tile answers from its cached reply or drops while it still holds the request.
TIMEOUT_US = 150
MDIO_WAIT_US = 400
RETRIES = 8
STOP = b"stop"
# tool steps that outlast this many seconds of wall time fail the run
STEP_LIMIT = 900
READY_LIMIT = 120


class Run:
    def __init__(self, name, testbench, out, timeout_us=TIMEOUT_US):
        self.name = name
        self.timeout_us = timeout_us
        self.sent_again = []
        self.testbench = testbench
        self.out = out
        self.passed = 0
        self.failures = []
        self.process = None
        self.port = None
        self.speed = None
        self.started = time.time()
        self.log_path = out / "tile_tb.log"

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"PASS {text}", flush=True)
        else:
            self.failures.append(text)
            print(f"FAIL {text}", flush=True)
        return condition

    def log_text(self):
        return self.log_path.read_text(errors="replace") if self.log_path.exists() else ""

    # testbench

    def start(self, case, plusargs):
        port_file = self.out / "port"
        if port_file.exists():
            port_file.unlink()
        command = [str(self.testbench), "+test=host", f"+case={case}", f"+cases={CASES}",
                   f"+udp_port_file={port_file}", "+timeout_us=200000", *plusargs]
        print("$ " + " ".join(command), flush=True)
        self.log = open(self.log_path, "w")
        self.started = time.time()
        self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT, cwd=ROOT)
        match = self.wait_line(r"^\s*(\d+) tile_tb: udp bridge ready", READY_LIMIT)
        if not self.check(match is not None and port_file.exists(), "udp bridge ready"):
            return False
        self.port = int(port_file.read_text().split()[0])
        simulated_us = int(match.group(1)) / 1e6
        self.speed = simulated_us / (time.time() - self.started)
        self.timeout = max(1.0, self.timeout_us / self.speed)
        self.mdio_wait = max(1.0, MDIO_WAIT_US / self.speed)
        print(f"bridge on port {self.port}, {self.speed:.1f} us simulated per second, tool time-out "
              f"{self.timeout:.2f} s ({self.timeout_us} us simulated), {RETRIES} retransmissions", flush=True)
        return True

    def wait_line(self, pattern, limit):
        expression = re.compile(pattern, re.M)
        deadline = time.time() + limit
        while time.time() < deadline:
            match = expression.search(self.log_text())
            if match:
                return match
            if self.process.poll() is not None:
                return expression.search(self.log_text())
            time.sleep(0.2)
        return None

    def stop(self, expect_pass=True, unaccounted=0):
        if self.process is None:
            return None
        if self.process.poll() is None:
            with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as sock:
                sock.sendto(STOP, ("127.0.0.1", self.port))
        try:
            code = self.process.wait(timeout=STEP_LIMIT)
        except subprocess.TimeoutExpired:
            self.process.kill()
            code = self.process.wait()
            self.check(False, "testbench ended after the stop datagram")
        self.log.close()
        text = self.log_text()
        print("--- testbench summary", flush=True)
        for line in text.splitlines():
            if re.search(r"udp bridge:|service of|phy frame|tile_tb: FAIL|tile_tb: test |passed, \d+ failed|%Error", line):
                print("    " + line.strip())
        if expect_pass:
            self.check(code == 0 and re.search(r"^1 passed, 0 failed$", text, re.M) is not None,
                       f"testbench passes (exit {code})")
        else:
            self.check(code != 0 and re.search(r"^0 passed, 1 failed$", text, re.M) is not None,
                       f"testbench fails (exit {code})")
        self.check_accounting(text, unaccounted)
        return text

    def check_accounting(self, text, unaccounted):
        match = re.search(r"tile_tb: udp bridge: (\d+) datagrams to the tile accounted: (\d+) answered, (\d+) dropped by a "
                          r"full request queue, (\d+) dropped by other rules, (\d+) unaccounted", text)
        named = re.findall(r"tile_tb: FAIL udp bridge: (datagram \d+ .*)", text)
        summary = match.group(0).split("udp bridge: ", 1)[1] if match else "no accounting line from the bridge"
        self.check(match is not None and int(match.group(1)) > 0 and int(match.group(5)) == unaccounted
                   and len(named) == unaccounted,
                   f"every datagram to the tile answered or dropped by a rule of the specification, "
                   f"{unaccounted} planted: {summary}" + "".join(f"; {line}" for line in named[:4]))
        return named

    # tool

    def tool(self, *arguments, options=()):
        command = [sys.executable, "-m", "richctl", "--host", "127.0.0.1", "--port", str(self.port),
                   "--timeout", f"{self.timeout:.2f}", "--retries", str(RETRIES), "--verbose", *arguments, *options]
        environment = dict(os.environ, PYTHONPATH=str(ROOT / "host"))
        start = time.time()
        print("$ richctl " + " ".join(arguments + tuple(options)), flush=True)
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                    timeout=STEP_LIMIT)
            code, output, errors = result.returncode, result.stdout, result.stderr
        except subprocess.TimeoutExpired as expired:
            code, output, errors = -1, expired.stdout or "", f"killed after {STEP_LIMIT} s"
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
        for line in output.splitlines():
            print("    " + line)
        retransmitted = sum(1 for line in errors.splitlines() if "retrans" in line.lower() or "again" in line.lower())
        self.sent_again += [line for line in errors.splitlines() if "sent again" in line]
        for line in errors.splitlines()[:40]:
            print("    stderr: " + line)
        print(f"    exit {code} after {time.time() - start:.1f} s, {retransmitted} retransmission lines", flush=True)
        return code, output

    def tool_background(self, *arguments):
        command = [sys.executable, "-m", "richctl", "--host", "127.0.0.1", "--port", str(self.port),
                   "--timeout", f"{self.timeout:.2f}", "--retries", str(RETRIES), "--verbose", *arguments]
        environment = dict(os.environ, PYTHONPATH=str(ROOT / "host"))
        print("$ richctl " + " ".join(arguments) + " &", flush=True)
        return subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                text=True)

    def interrupt(self, process):
        process.send_signal(signal.SIGINT)
        try:
            output, errors = process.communicate(timeout=STEP_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            output, errors = process.communicate()
        for line in output.splitlines():
            print("    " + line)
        for line in errors.splitlines()[:40]:
            print("    stderr: " + line)
        print(f"    exit {process.returncode} after the interrupt", flush=True)
        return process.returncode

    def wait_ready(self):
        deadline = time.time() + READY_LIMIT
        while time.time() < deadline:
            code, output = self.tool("status")
            if code == 0 and re.search(r"^core ready\s+yes", output, re.M):
                return True
            time.sleep(1.0)
        return False

    def wait_links_up(self):
        deadline = time.time() + READY_LIMIT
        while time.time() < deadline:
            code, output = self.tool("status")
            if code == 0 and re.search(r"^link up\s+1 1 1 1 1 1 1 1$", output, re.M):
                return True
            time.sleep(1.0)
        return False


# checks against the case

def expected_figures(text):
    links = {}
    for match in re.finditer(r"tile_tb: expected link (\d+) (.*)", text):
        fields = match.group(2).split()
        links[int(match.group(1))] = {fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)}
    totals = {}
    for match in re.finditer(r"tile_tb: expected ((?:\w+ -?\d+ ?)+)", text):
        fields = match.group(1).split()
        if fields[0] == "link":
            continue
        totals.update({fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)})
    return links, totals


def parse_counters(output):
    lines = output.splitlines()
    header = next((line.split() for line in lines if line.split()[:2] == ["link", "up"]), None)
    rows = {}
    totals = {}
    if header is None:
        return rows, totals
    for line in lines:
        fields = line.split()
        if len(fields) == len(header) and fields[0].isdigit():
            row = dict(zip(header, fields))
            rows[int(fields[0])] = {key: (value if key == "eye" else int(value)) for key, value in row.items()}
        elif len(fields) == 2 and fields[0] in ("EVENTS_OUT", "LATE_COUNT", "SPY_GAPS"):
            totals[fields[0]] = int(fields[1])
    return rows, totals


def check_counters(run, output, text):
    links, totals = expected_figures(text)
    rows, counted = parse_counters(output)
    if not run.check(len(links) == 8 and len(rows) == 8, "counters: eight links in the table and in the case"):
        return
    core_ready = totals.get("core_ready_at", -1)
    for link in range(8):
        row, expected = rows[link], links[link]
        figures = (row["released"], row["code"], row["crc"], row["length"], row["overflow"],
                   row["taken"] + row["old"], row["dropped"])
        wanted = (expected["good"], expected["code"], expected["crc"], expected["length"], expected["overflow"],
                  expected["good"], expected["marked"])
        run.check(figures == wanted, f"link {link}: released, code, crc, length, overflow, taken + old, dropped "
                  f"{figures}, the case gives {wanted}")
        chosen = row["first"] + (row["last"] - row["first"]) // 2
        run.check(row["up"] == 1 and row["eye"] == "up" and row["good"] > 0 and row["chosen"] == chosen
                  and row["chosen"] == expected["tap"],
                  f"link {link}: eye up, {row['good']} good taps, widest run {row['first']} to {row['last']}, "
                  f"chosen {row['chosen']}, the receiver's delay line at tap {expected['tap']}")
        # a scan that ended while the core was still in reset is not counted
        least = 1 if expected["up_at"] > core_ready + 10 else 0
        run.check(row["scans"] >= least and row["drops"] == expected["falls"],
                  f"link {link}: {row['scans']} scans (at least {least}, up at {expected['up_at']} ns, core ready "
                  f"at {core_ready} ns), {row['drops']} drops, the link fell {expected['falls']} times")
    for name in ("EVENTS_OUT", "LATE_COUNT"):
        run.check(counted.get(name) == totals.get(name), f"{name} {counted.get(name)}, the testbench received "
                  f"{totals.get(name)}")
    run.check(counted.get("SPY_GAPS") == 0, f"SPY_GAPS {counted.get('SPY_GAPS')}, no frame skipped")


def drain_records(path):
    data = path.read_bytes()
    words = [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data) - len(data) % 4, 4)]
    records = []
    index = 0
    while index < len(words):
        word = words[index]
        if word >> 28 == 0xA and not word >> 27 & 1:
            count = word & 0xFF
            records.append(words[index:index + 1 + count])
            index += 1 + count
        elif word >> 16 == 0xB000:
            records.append([word])
            index += 1
        else:
            raise ValueError(f"word {index} ({word:08x}) starts no record")
    if index != len(words) or len(data) % 4:
        raise ValueError("the file ends inside a record")
    return records


def model_records(case):
    result = subprocess.run([sys.executable, "-m", "model.spy", case], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(result.stderr.strip())
    return [[int(word, 16) for word in line.split()] for line in result.stdout.splitlines() if line.strip()]


def by_event(records):
    """Records grouped by event in stream order, each group in link order."""
    groups = []
    for record in records:
        event = record[0] >> 8 & 0xFFFF
        if not groups or groups[-1][0] != event:
            groups.append((event, []))
        groups[-1][1].append(record)
    return [(event, sorted(group, key=lambda record: record[0] >> 24 & 7)) for event, group in groups]


def check_spy(run, path, case):
    try:
        drained = drain_records(path)
    except (OSError, ValueError) as error:
        run.check(False, f"drain file decodes: {error}")
        return
    markers = [record[0] for record in drained if record[0] >> 28 == 0xB]
    frames = [record for record in drained if record[0] >> 28 == 0xA]
    expected = model_records(case)
    run.check(not markers, f"drain file holds no gap marker ({len(markers)}: "
              + " ".join(f"{word:08x}" for word in markers[:4]) + ")")
    same = by_event(frames) == by_event(expected)
    run.check(same, f"drain file: {len(frames)} records, {sum(len(r) for r in frames)} words; the model gives "
              f"{len(expected)} records, {sum(len(r) for r in expected)} words for case {case}")
    if not same:
        pairs = [pair for groups in zip(by_event(frames), by_event(expected)) for pair in zip(groups[0][1], groups[1][1])]
        for record, model_record in pairs:
            if record != model_record:
                print("    first record that differs: " + " ".join(f"{word:08x}" for word in record))
                print("    the model's record:        " + " ".join(f"{word:08x}" for word in model_record))
                break


def phy_frames(text):
    return [tuple(int(value, 16) if key == "data" else int(value) for key, value in
                  zip(("operation", "phy", "register", "data", "answered"), match.groups()))
            for match in re.finditer(r"tile_tb: phy frame \d+: operation (\d+) phy (\d+) register (\d+) data "
                                     r"([0-9a-f]+) answered (\d+)", text)]


def settings(case):
    """Configuration registers of the case below the radius registers."""
    entries = []
    for line in (CASES / case / "config.txt").read_text().splitlines():
        fields = line.split("#")[0].split()
        if len(fields) == 2 and int(fields[0], 16) < 0x20:
            entries.append((int(fields[0], 16), int(fields[1], 16)))
    return entries


# runs

def bring_up(run, case, tables):
    code, output = run.tool("id")
    run.check(code == 0 and "0x52494348" in output and "0x00020300" in output, "id: ID 0x52494348, VERSION 0x00020300")
    run.check(run.wait_ready(), "status: core ready")
    if tables:
        map_file, pattern_file = run.out / "map.txt", run.out / "patterns.txt"
        result = subprocess.run([sys.executable, "-m", "model.tables", "--case", case, "--map", str(map_file),
                                 "--patterns", str(pattern_file)], cwd=ROOT, capture_output=True, text=True)
        if not run.check(result.returncode == 0, f"model.tables writes the tables of {case}: {result.stderr.strip()}"):
            return False
        code, output = run.tool("load", str(map_file), str(pattern_file))
        run.check(code == 0 and len(re.findall(r"entries written, \d+ read back, 0 differ", output)) == 2,
                  "load: channel map and patterns written and read back, none differs")
    for address, value in settings(case) + [(0x18, 1)]:
        code, _ = run.tool("write", f"0x{address:04x}", f"0x{value:x}")
        code_read, output = run.tool("read", f"0x{address:04x}")
        run.check(code == 0 and code_read == 0 and output.split()[-1:] == [f"0x{value:08x}"],
                  f"setting 0x{address:04x} written as 0x{value:x} and read back")
    code, _ = run.tool("start")
    run.check(code == 0, "start")
    code, output = run.tool("status")
    return run.check(code == 0 and re.search(r"^run\s+on", output, re.M) is not None, "status: run on")


def after_streams(run, case, phy_read=True):
    if not run.check(run.wait_line(r"tile_tb: streams checked", STEP_LIMIT) is not None,
                     "testbench: streams ended and checked"):
        return None
    code, counters = run.tool("counters")
    run.check(code == 0, "counters")
    value = None
    if phy_read:
        code, output = run.tool("phy", "read", "1", "2", options=("--mdio-wait", f"{run.mdio_wait:.1f}"))
        match = re.search(r"phy 1 register 2\s+0x([0-9a-f]{4})", output)
        run.check(code == 0 and match is not None, "phy read 1 2")
        value = int(match.group(1), 16) if match else None
    return counters, value


def drain(run, case, sessions=3):
    spy = run.out / "spy.bin"
    code, _ = run.tool("drain", str(spy), "--new", "--until-empty", "--sessions", str(sessions),
                       "--interval", f"{run.timeout / 10:.2f}", "--report", "60")
    run.check(code == 0, f"drain with {sessions} sessions until the ring is empty")
    code, output = run.tool("decode", str(spy), "--summary")
    run.check(code == 0, "decode --summary")
    check_spy(run, spy, case)


def run_bringup(run, plusargs):
    case = "host_tables"
    if not run.start(case, plusargs):
        return
    figures = None
    if bring_up(run, case, tables=True):
        figures = after_streams(run, case)
        if figures is not None:
            drain(run, case)
        code, _ = run.tool("read", "0x0033")
        run.check(code == 0, "read REQUEST_DROPS")
    text = run.stop()
    if text is None:
        return
    reads = re.findall(r"udp bridge: REQUEST_DROPS read as (\d+) by datagram \d+, (\d+) to (\d+) datagrams", text)
    # the tool's status command reads the count as well, so every read is judged by the bridge
    run.check(len(reads) >= 1 and "FAIL udp bridge: REQUEST_DROPS" not in text,
              f"REQUEST_DROPS read as the bridge's count of full-queue drops (value, least, most): {reads}")
    if figures is not None:
        counters, value = figures
        check_counters(run, counters, text)
        frames = phy_frames(text)
        run.check(len(frames) == 1 and frames[0][:3] == (2, 1, 2) and frames[0][3] == value and frames[0][4] == 1,
                  f"PHY model saw one frame, a read of register 2 of PHY 1 giving 0x{value or 0:04x}: {frames}")
    match = re.search(r"udp bridge: (\d+) requests executed, (\d+) of them sent more than once, (\d+) writes, "
                      r"each executed once", text)
    run.check(match is not None, "every write of an executed request reached the register file once"
              + (f" ({match.group(3)} writes in {match.group(1)} requests, {match.group(2)} sent again)"
                 if match else ""))


def run_mdio_replace(run):
    if not run.start("basic", ["+no_streams", "+lose_mdio_reply", "+replace_clients=4", "+rival_mdio"]):
        return
    code, _ = run.tool("id")
    run.check(code == 0, "id")
    mdio_wait = ("--mdio-wait", f"{run.mdio_wait:.1f}")

    # the first loss: the counts show the frame ran
    code, _ = run.tool("phy", "write", "1", "4", "0x01e1", options=mdio_wait)
    run.check(code == 0, f"phy write 1 4 0x01e1 after its reply was lost and its session replaced: resolved (exit {code})")

    # the second loss: a rival client's frame runs as well, so MDIO_COUNT is two ahead
    code, output = run.tool("phy", "write", "1", "9", "0x0300", options=mdio_wait)
    run.check(code == 5, f"phy write 1 9 0x0300 with a rival client's frame after it: outcome unknown (exit {code})")
    text = run.stop()
    if text is None:
        return
    frames = phy_frames(text)
    run.check([frame[:4] for frame in frames] == [(1, 1, 4, 0x01E1), (1, 1, 9, 0x0300), (2, 1, 3, 0xC3E1)],
              f"PHY model saw each write once and the rival's read after them: {frames}")
    run.check(len(re.findall(r"reply to the MDIO_COMMAND write of client \d+ lost", text)) == 2
              and text.count("simulated clients open sessions") == 2, "both replies lost, both sessions taken")
    run.check("rival client's MDIO_COMMAND 08230000 accepted" in text, "the rival client's frame accepted")


def run_plant_replay(run):
    if not run.start("basic", ["+no_streams", "+plant_replay"]):
        return
    code, _ = run.tool("write", "PEAK_THRESHOLD", "7")
    run.check(code == 0, "write PEAK_THRESHOLD 7")
    time.sleep(2 * run.timeout)
    text = run.stop(expect_pass=False)
    if text is not None:
        run.check(re.search(r"tile_tb: FAIL udp bridge: write of 00000010 = 00000007 executed 2 times, requested 1 times",
                            text) is not None, "the bridge finds the write that the tile ran twice")


def run_plant_loss(run):
    if not run.start("basic", ["+no_streams", "+plant_lost_reply=3"]):
        return
    for address in ("0x0000", "0x0001", "0x0002", "0x0003"):
        code, _ = run.tool("read", address)
        run.check(code == 0, f"read {address}")
    text = run.stop(expect_pass=False, unaccounted=1)
    if text is not None:
        run.check(re.search(r"tile_tb: FAIL udp bridge: datagram \d+ from 127\.0\.0\.1:\d+, \w+ session \w+ sequence "
                            r"\d+, \d+ bytes, sent at \d+ ns: answered by the engine, but no reply left the tile", text)
                  is not None, "the bridge names the datagram whose reply was removed")


def run_queue_full(run):
    # Every request over 1,012 bytes reaches the tile three times, so while the first copy is
    # executed the second waits and the third finds the queue full (specification, Request queue).
    # The first one also comes with a bad FCS and padded to 1,480 bytes.
    if not run.start("basic", ["+no_streams", "+udp_copies_over=1012"]):
        return
    run.check(run.wait_ready(), "status: core ready")
    table = run.out / "map.txt"
    table.write_text("".join(f"0x{0x1000 + i:08x} 0x{i * 7 % 8192:04x}\n" for i in range(484)))
    code, output = run.tool("load", str(table))
    run.check(code == 0 and "484 entries written, 484 read back, 0 differ" in output,
              "load of 484 map entries in four requests of 121 writes, each sent three times")
    code, output = run.tool("read", "0x0033")
    fields = output.split()
    value = int(fields[-1], 16) if code == 0 and fields and fields[-1].startswith("0x") else None
    run.check(value is not None, f"read REQUEST_DROPS (exit {code}): {value}")
    text = run.stop()
    if text is None:
        return
    match = re.search(r"udp bridge: \d+ datagrams to the tile accounted: \d+ answered, (\d+) dropped by a full request queue, "
                      r"(\d+) dropped by other rules", text)
    full = int(match.group(1)) if match else None
    others = re.findall(r"udp bridge: datagram \d+ .*: (dropped as the bad frame that the bridge sent|dropped by the UDP "
                        r"receiver, over 1,472 bytes)", text)
    run.check(match is not None and match.group(2) == "2" and sorted(others) == sorted(
              ["dropped as the bad frame that the bridge sent", "dropped by the UDP receiver, over 1,472 bytes"]),
              f"a bad frame and a request of 1,480 bytes from the bridge dropped by their rules: {others}")
    run.check(full is not None and full >= 4 and value == full,
              f"REQUEST_DROPS {value} equals the {full} datagrams dropped by a full queue, at least one per request")
    reads = re.findall(r"udp bridge: REQUEST_DROPS read as (\d+) by datagram (\d+), (\d+) to (\d+) datagrams", text)
    run.check(len(reads) >= 1 and reads[-1][0] == str(value) and "FAIL udp bridge: REQUEST_DROPS" not in text,
              f"the bridge checked every read against its own count, the last one the tool's: {reads}")


# the testbench's loops (LOOP_LINK) and the masks put on the loop of one lane
LOOPS = {0: 1, 1: 3, 2: 5, 3: 7}
MASKED_LANE = 2
LOOP_MASKS = (0x01, 0x80, 0x18, 0xFF, 0x5A, 0x24, 0x81, 0x03, 0xC0, 0x7E, 0x10, 0x99)
LINK_TEST_US = 250
LEAST_CHARACTERS = 2000
# A checker counts none of the 16 characters of its lock, nor up to 31 before its first
# comma, and the last read may miss the 233 characters of the 10 us that a snapshot can lag.
CHARACTER_MARGIN = 300


def linktest_rows(output):
    """Rows of the linktest table by link: source, counts, state, rate mark and value."""
    rows = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) < 8 or not fields[0].isdigit():
            continue
        source = fields[1] + (" " + fields.pop(2) if fields[1] == "lane" else "")
        counts = fields[2:6]
        rate = fields[7:]
        if not all(value.isdigit() for value in counts) or len(rate) not in (1, 2):
            continue
        mark, value = (rate[0], rate[1]) if len(rate) == 2 else (" ", rate[0])
        characters, errors, losses, drops = map(int, counts)
        rows[int(fields[0])] = {"source": source, "characters": characters, "errors": errors, "losses": losses,
                                "drops": drops, "state": fields[6], "mark": mark, "rate": value}
    return rows


def rate_agrees(row):
    """The rate column against errors / (8 x characters), or 3 / (8 x characters) marked '<'."""
    if row["characters"] == 0:
        return row["rate"] == "-"
    expected = (row["errors"] or 3) / (8 * row["characters"])
    try:
        printed = float(row["rate"])
    except ValueError:
        return False
    return row["mark"] == ("<" if row["errors"] == 0 else " ") and abs(printed - expected) <= 0.005 * expected


def run_linktest(run, plant=False, plusargs=()):
    injected = sum(bin(mask).count("1") for mask in LOOP_MASKS)
    masks = ",".join(f"{mask:02x}" for mask in LOOP_MASKS)
    plusargs = ["+no_streams", "+loop_lanes", f"+loop_masks={MASKED_LANE}:{masks}", *plusargs]
    if plant:
        plusargs.append("+plant_loop_error")
    if not run.start("basic", plusargs):
        return
    code, output = run.tool("id")
    run.check(code == 0 and "0x00020300" in output, "id: VERSION 0x00020300")
    run.check(run.wait_ready(), "status: core ready")
    run.check(run.wait_links_up(), "status: every link up, the looped ones on the lanes' idles")
    code, _ = run.tool("start")
    code_status, output = run.tool("status")
    run.check(code == 0 and code_status == 0 and re.search(r"^run\s+on", output, re.M) is not None, "start: run on")

    # the test lasts LINK_TEST_US of simulated time at the speed seen at the start
    interval = round(LINK_TEST_US / run.speed / 5, 2)
    duration = 5 * interval
    loops = [option for lane, link in LOOPS.items() for option in ("--loop", f"{lane}:{link}")]
    code, output = run.tool("linktest", *loops, "--stop-run", "--interval", f"{interval:.2f}", "--duration",
                            f"{duration:.2f}", "--hold-wait", f"{run.timeout:.2f}")
    run.check(code == 0, f"linktest on lanes 0 to 3 looped into links 1, 3, 5 and 7 with the run on, "
              f"{duration:.1f} s (exit {code})")
    reads = [tuple(int(value) for value in match.groups()) for match in
             re.finditer(r"^test [\d.]+ s  locked (\d+) of (\d+)  characters (\d+)  bit errors (\d+)$", output, re.M)]
    run.check(len(reads) >= 3 and reads[-1][:2] == (4, 4)
              and all(later[2] > earlier[2] for earlier, later in zip(reads, reads[1:])),
              f"{len(reads)} reads at the interval, characters growing, 4 of 4 locked at the last: {reads}")
    code_status, status = run.tool("status")
    run.check(code_status == 0 and re.search(r"^run\s+off", status, re.M) is not None
              and re.search(r"^event held\s+no", status, re.M) is not None, "status after the test: run off, no event held")
    rows = linktest_rows(output)
    run.check(sorted(rows) == sorted(LOOPS.values())
              and all(rows[link]["source"] == f"lane {lane}" for lane, link in LOOPS.items()),
              f"one row for each looped link, named with its lane: {sorted(rows)}")
    for lane, link in LOOPS.items():
        row = rows.get(link)
        if row is None:
            continue
        run.check(row["state"] == "locked" and row["losses"] == 0 and row["drops"] == 0
                  and row["characters"] >= LEAST_CHARACTERS,
                  f"link {link} from lane {lane}: {row['characters']} characters (at least {LEAST_CHARACTERS}), "
                  f"{row['state']}, {row['losses']} losses, {row['drops']} drops")
        if lane != MASKED_LANE:
            run.check(row["errors"] == 0, f"link {link} from lane {lane}: {row['errors']} bit errors, none injected")
        elif plant:
            run.check(row["errors"] == injected + 1, f"link {link} from lane {lane}: the tool's {row['errors']} bit "
                      f"errors differ from the {injected} that the run injected, by the one planted")
        else:
            run.check(row["errors"] == injected, f"link {link} from lane {lane}: {row['errors']} bit errors, the "
                      f"{injected} decoded bits of {len(LOOP_MASKS)} masks on the loop")
        run.check(rate_agrees(row), f"link {link}: rate '{row['mark']} {row['rate']}' from {row['errors']} errors "
                  f"in {row['characters']} characters")

    # the test has ended in every domain, so the tile takes a run start
    code, output = run.tool("read", "LINK_TEST")
    run.check(code == 0 and output.split()[-1:] == ["0x00000000"], "LINK_TEST reads 0 after the test")
    code, _ = run.tool("start")
    code_status, output = run.tool("status")
    run.check(code == 0 and code_status == 0 and re.search(r"^run\s+on", output, re.M) is not None,
              "start after the test: run on")
    text = run.stop()
    if text is None:
        return
    sent = {int(match.group(1)): (int(match.group(2)), int(match.group(3)), int(match.group(4))) for match in
            re.finditer(r"tile_tb: lane (\d) into link \d: (\d+) pattern characters, (\d+) starts, (\d+) bits flipped",
                        text)}
    run.check(sorted(sent) == sorted(LOOPS) and all(sent[lane][1] == 1 for lane in sent),
              f"each lane started its pattern once: {sent}")
    for lane, link in LOOPS.items():
        if lane in sent and link in rows:
            characters = rows[link]["characters"]
            run.check(sent[lane][0] - CHARACTER_MARGIN <= characters <= sent[lane][0],
                      f"link {link}: {characters} characters checked, lane {lane} sent {sent[lane][0]} "
                      f"(at most {CHARACTER_MARGIN} not checked)")


def run_service(run, sessions, lossless=False):
    # events of the 40 kHz rate run at their arrival times, 8.0 MB/s of spy records
    case = "rate_hang"
    if not run.start(case, ["+service_bar_ns=111900"]):
        return
    if bring_up(run, case, tables=False):
        # The drain starts with a backlog of two full requests, so that they meet the spy
        # writer of the streams' last events.
        run.check(run.wait_line(r"tile_tb: streams \d+ % through", STEP_LIMIT) is not None, "streams 60 % through")
        spy = run.out / "spy.bin"
        code, _ = run.tool("drain", str(spy), "--new", "--until-empty", "--sessions", str(sessions), "--interval",
                           f"{run.timeout / 10:.2f}", "--report", "60")
        run.check(code == 0, f"drain with {sessions} sessions until the ring is empty")
        run.check(run.wait_line(r"tile_tb: streams checked", STEP_LIMIT) is not None, "streams ended and checked")
        code, _ = run.tool("drain", str(spy), "--until-empty", "--sessions", str(sessions if lossless else 1),
                           "--interval", f"{run.timeout / 10:.2f}", "--report", "60")
        run.check(code == 0, "the same drain continued after the streams until the ring is empty")
        check_spy(run, spy, case)
    text = run.stop()
    if text is not None:
        for during in ("beside the streams", "after the streams"):
            match = re.search(rf"service of (\d+) drain requests {during}.*shortest (\d+) ns, mean (\d+) ns, "
                              rf"longest (\d+) ns", text)
            if match is None and during == "after the streams":
                continue
            run.check(match is not None and int(match.group(4)) <= 111900,
                      f"drain requests {during} served within 111.9 us" + (f": {match.group(1)} requests, shortest "
                      f"{int(match.group(2)) / 1000:.2f} us, mean {int(match.group(3)) / 1000:.2f} us, longest "
                      f"{int(match.group(4)) / 1000:.2f} us" if match else ""))
        if lossless:
            match = re.search(r"tile_tb: udp bridge: (\d+) datagrams to the tile, (\d+) back, (\d+) replies lost on "
                              r"purpose, (-?\d+) not answered", text)
            run.check(match is not None and match.group(3) == "0" and match.group(4) == "0",
                      "every datagram answered at the tile: " + (match.group(0) if match else "no udp bridge line"))
            run.check(not run.sent_again, f"no request sent again by the tool ({len(run.sent_again)} lines"
                      + "".join(f"; {line.strip()}" for line in run.sent_again[:3]) + ")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--testbench", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("name", choices=("host_bringup", "host_impaired", "host_mdio_replace", "host_service",
                                         "host_service3", "host_plant_replay", "host_plant_loss",
                                         "host_queue_full", "host_linktest", "host_plant_linktest"))
    parser.add_argument("--sessions", type=int, default=1, help="drain sessions of host_service")
    parser.add_argument("--plusarg", action="append", default=[], help="further plusarg of host_linktest")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    if not args.testbench.exists():
        print(f"{args.name}: FAIL, no testbench at {args.testbench}")
        return 1
    # Three drain sessions keep up to three requests at the tile, so a request can wait for
    # two others to be served before its own service starts, and the time-out covers all three.
    timeout_us = 3 * TIMEOUT_US if args.name == "host_service3" else TIMEOUT_US
    run = Run(args.name, args.testbench.resolve(), args.out.resolve(), timeout_us)
    start = time.time()
    try:
        if args.name == "host_bringup":
            run_bringup(run, [])
        elif args.name == "host_impaired":
            run_bringup(run, ["+udp_seed=22", "+udp_drop=100", "+udp_duplicate=20", "+udp_delay=20",
                              "+udp_delay_us=100"])
        elif args.name == "host_mdio_replace":
            run_mdio_replace(run)
        elif args.name == "host_plant_replay":
            run_plant_replay(run)
        elif args.name == "host_plant_loss":
            run_plant_loss(run)
        elif args.name == "host_queue_full":
            run_queue_full(run)
        elif args.name == "host_linktest":
            run_linktest(run, plusargs=args.plusarg)
        elif args.name == "host_plant_linktest":
            run_linktest(run, plant=True)
        elif args.name == "host_service3":
            run_service(run, 3, lossless=True)
        else:
            run_service(run, args.sessions)
    finally:
        if run.process is not None and run.process.poll() is None:
            run.process.kill()
            run.process.wait()
            run.check(False, "testbench still running at the end, killed")
    seconds = time.time() - start
    verdict = "PASS" if not run.failures and run.passed else "FAIL"
    print(f"{args.name}: {verdict}, {run.passed} checks passed, {len(run.failures)} failed, {seconds:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
