import argparse
import os
import sys
import time

from . import registers
from .client import (HOST, PORT, Client, NoReply, Operation, OperationRefused, OutcomeUnknown,
                     ProtocolError, RichctlError, stderr_log)
from .drain import Drain, DrainFormatError, FrameRecord, read_drain
from .linktest import (ERRORS_LIMIT, LONGEST_INTERVAL, SNAPSHOT_AGE, LinkTest, LinkTestCheck, error_rate,
                       link_list, loop_map)
from .tile import DOMAINS, ID_VALUE, OLDEST_VERSION, Tile, read_table, register_address

DONE, REFUSED, USAGE, NO_REPLY, CHECK_FAILED, UNKNOWN_OUTCOME, RING_RESET = range(7)


class CheckFailed(Exception):
    pass


def number(text):
    return int(text, 0)


def bits(values):
    return " ".join("1" if value else "0" for value in values)


# commands

def command_id(tile, args):
    identity, version = tile.identity()
    print(f"ID       0x{identity:08x}")
    print(f"VERSION  0x{version:08x}")
    if identity != ID_VALUE:
        raise CheckFailed(f"ID 0x{identity:08x} is not 0x{ID_VALUE:08x}")
    if version < OLDEST_VERSION:
        raise CheckFailed(f"VERSION 0x{version:08x} is older than 0x{OLDEST_VERSION:08x}")


def yes(value):
    return "yes" if value else "no"


def command_status(tile, args):
    status = tile.status()
    locked = [name for name, lock in zip("ABCD", status.pll_lock) if lock]
    if status.request_drops is None:
        drops = f"not kept by VERSION 0x{status.version:08x}"
    else:
        drops = str(status.request_drops)
    lines = [("STATUS", f"0x{status.value:08x}"), ("run", "on" if status.run else "off"),
             ("core ready", yes(status.core_ready)), ("clock good", yes(status.clock_good)),
             ("substitute", yes(status.substitute)), ("PLL lock", " ".join(locked) if locked else "none"),
             ("link up", bits(status.link_up)), ("link active", bits(status.link_active)),
             ("event held", yes(status.event_held)), ("request drops", drops)]
    for name, value in lines:
        print(f"{name:<14} {value}")


def command_read(tile, args):
    address = register_address(args.register)
    if args.count == 1:
        values = [tile.client.read(address)]
    else:
        values = tile.client.read_block(address, args.count)
    for offset, value in enumerate(values):
        print(f"{registers.name_of(address + offset)}  0x{address + offset:08x}  0x{value:08x}")


def command_write(tile, args):
    tile.write(args.register, args.value)


def command_load(tile, args):
    if tile.client.read(register_address("CONTROL")) & 1:
        raise OperationRefused("the run bit is on, so the tile refuses maps, patterns and settings", None)
    failed = 0
    for path in args.files:
        entries = read_table(path)
        tile.load(entries)
        mismatches = tile.verify(entries)
        print(f"{path}: {len(entries)} entries written, {len(entries)} read back, {len(mismatches)} differ")
        for address, expected, value in mismatches:
            print(f"  {registers.name_of(address)}  0x{address:08x}  expected 0x{expected:08x}  read 0x{value:08x}")
        failed += bool(mismatches)
    if failed:
        raise CheckFailed(f"{failed} files differ from the tile")


def command_verify(tile, args):
    failed = 0
    for path in args.files:
        entries = read_table(path)
        mismatches = tile.verify(entries)
        print(f"{path}: {len(entries)} read back, {len(mismatches)} differ")
        for address, expected, value in mismatches:
            print(f"  {registers.name_of(address)}  0x{address:08x}  expected 0x{expected:08x}  read 0x{value:08x}")
        failed += bool(mismatches)
    if failed:
        raise CheckFailed(f"{failed} files differ from the tile")


def command_start(tile, args):
    tile.start()


def command_stop(tile, args):
    tile.stop()


def command_reset(tile, args):
    tile.ready_wait = args.ready_wait
    outcome = tile.reset(args.domains, wait=False)
    for domain, (before, after) in outcome.items():
        index = DOMAINS.index(domain)
        print(f"{domain:<9} done  RESET_COUNT[{index}] 0x{before:08x} -> 0x{after:08x}")
    if "ethernet" in outcome:
        tile.client.session = None
    if "core" in outcome and not args.no_wait:
        print(f"core ready after {1e3 * tile.wait_core_ready():.1f} ms")


def command_counters(tile, args):
    counters = tile.counters()
    columns = ["link", "up", "eye", "good", "first", "last", "chosen", "scans", "drops", "taken", "dropped",
               "old", "missed", "released", "code", "crc", "length", "overflow"]
    rows = []
    for i in range(8):
        eye = counters.eyes[i]
        rows.append([i, int(eye.up), eye.outcome_name, eye.good_taps, eye.first, eye.last, eye.chosen,
                     counters.link_scans[i], counters.link_drops[i], *counters.link_count[i],
                     *counters.receiver_count[i]])
    widths = [max(len(str(value)) for value in [name] + [row[n] for row in rows]) for n, name in enumerate(columns)]
    print(" ".join(name.rjust(width) if n != 2 else name.ljust(width)
                   for n, (name, width) in enumerate(zip(columns, widths))))
    for row in rows:
        print(" ".join(str(value).rjust(width) if n != 2 else str(value).ljust(width)
                       for n, (value, width) in enumerate(zip(row, widths))))
    print(f"EVENTS_OUT {counters.events_out}")
    print(f"LATE_COUNT {counters.late_count}")
    print(f"SPY_GAPS   {counters.spy_gaps}")


def command_phy(tile, args):
    tile.mdio_wait = args.mdio_wait
    if args.operation == "read":
        value = tile.phy_read(args.phy, args.register)
        print(f"phy {args.phy} register {args.register}  0x{value:04x}")
    else:
        if args.value is None:
            raise ValueError("phy write needs a value")
        tile.phy_write(args.phy, args.register, args.value)


def format_rate(bit_errors, characters):
    rate, limit = error_rate(bit_errors, characters)
    if rate is None:
        return "-"
    mark = "<" if limit else ">" if bit_errors >= ERRORS_LIMIT else " "
    return f"{mark} {rate:.2e}"


def command_linktest(tile, args):
    if not 0 < args.interval < LONGEST_INTERVAL:
        raise ValueError(f"--interval must lie between 0 and {LONGEST_INTERVAL:.0f} s, the shortest wrap period "
                         "of the characters count")
    if args.duration is not None and args.duration <= 0:
        raise ValueError("--duration must be positive")
    loops = loop_map(args.loop)
    links = link_list(args.links, 8, "link") if args.links else []
    lanes = link_list(args.lanes, 4, "lane") if args.lanes else []
    test = LinkTest(tile, links, lanes, loops, hold_wait=args.hold_wait)
    test.prepare(stop_run=args.stop_run)
    test.start()

    try:
        deadline = None if args.duration is None else test.started + args.duration
        reads = 0
        while True:
            reads += 1
            due = test.started + max(reads * args.interval, SNAPSHOT_AGE)
            if deadline is not None and due > deadline - 1e-6:
                due = deadline
            time.sleep(max(0.0, due - time.monotonic()))
            if test.links and test.read() is None:
                print(f"test {due - test.started:.1f} s  core not ready, read skipped", flush=True)
            elif test.links:
                characters, bit_errors, locked = test.totals()
                print(f"test {due - test.started:.1f} s  locked {locked} of {len(test.links)}  "
                      f"characters {characters}  bit errors {bit_errors}", flush=True)
            if deadline is not None and due >= deadline:
                break
    except KeyboardInterrupt:
        test.settle()
    except BaseException:
        test.abandon()
        raise
    still_seen = test.stop()

    rows = test.results()
    columns = ["link", "source", "characters", "errors", "losses", "drops", "state", "rate"]
    table = [[row.link, row.source, row.characters, row.bit_errors, row.losses, row.drops, row.state,
              format_rate(row.bit_errors, row.characters)] for row in rows]
    widths = [max(len(str(value)) for value in [name] + [line[n] for line in table])
              for n, name in enumerate(columns)]
    left = (1, 6)
    if table:
        print(" ".join(name.ljust(width) if n in left else name.rjust(width)
                       for n, (name, width) in enumerate(zip(columns, widths))))
        for line in table:
            print(" ".join(str(value).ljust(width) if n in left else str(value).rjust(width)
                           for n, (value, width) in enumerate(zip(line, widths))))
        print("rate: decoded-bit errors per data bit, errors / (8 x characters)")
        print("'<': no error seen, upper limit at 95 % confidence, 3 / (8 x characters)")
    unchecked = [lane for lane in test.lanes if lane not in loops]
    if unchecked:
        print(f"lanes {' '.join(map(str, unchecked))} sent the pattern, to be checked at the far end")
    if still_seen:
        raise RichctlError(f"LINK_TEST bits 0x{still_seen:03x} still seen by their domains {args.hold_wait} s "
                           "after the test ended, so the tile refuses a run start")


def command_drain(args):
    client_log = stderr_log if args.verbose else None
    with Drain(args.file, host=args.host, port=args.port, sessions=args.sessions, timeout=args.timeout,
               retries=args.retries, pass_words=args.pass_words, new=args.new, client_log=client_log) as drain:
        return drain.run(duration=args.duration, until_empty=args.until_empty, interval=args.interval,
                         report=args.report)


def command_decode(args):
    records = read_drain(args.file)
    frames = hits = gaps = skipped = resets = words = 0
    for record in records:
        if isinstance(record, FrameRecord):
            frames += 1
            hits += len(record.hits)
            words += 1 + len(record.hits)
            if not args.summary:
                print(f"frame link {record.link} event 0x{record.event:04x} hits {len(record.hits)}")
                if args.hits:
                    for hit in record.hits:
                        print(f"  board {hit >> 29} channel {hit >> 20 & 0x1FF} time 0x{hit & 0xFFFF:04x}")
        else:
            words += 1
            if record.reset:
                resets += 1
            else:
                gaps += 1
                skipped += record.skipped
            if not args.summary:
                print("gap reset" if record.reset else f"gap skipped {record.skipped}")
    if args.summary:
        print(f"words {words} frames {frames} hits {hits} gaps {gaps} skipped {skipped} resets {resets}")


def parser():
    top = argparse.ArgumentParser(prog="richctl", description="host tool of the RICH ring-finder tile")
    top.add_argument("--host", default=HOST)
    top.add_argument("--port", type=int, default=PORT)
    top.add_argument("--timeout", type=float, default=0.2, help="seconds before a request is sent again")
    top.add_argument("--retries", type=int, default=5, help="transmissions after the first")
    top.add_argument("--verbose", action="store_true")
    commands = top.add_subparsers(dest="command", required=True)

    commands.add_parser("id", help="ID and VERSION").set_defaults(run=command_id)
    commands.add_parser("status", help="STATUS decoded").set_defaults(run=command_status)

    read = commands.add_parser("read", help="read registers")
    read.add_argument("register")
    read.add_argument("count", nargs="?", type=number, default=1)
    read.set_defaults(run=command_read)

    write = commands.add_parser("write", help="write a register")
    write.add_argument("register")
    write.add_argument("value", type=number)
    write.set_defaults(run=command_write)

    for name, function in (("load", command_load), ("verify", command_verify)):
        table = commands.add_parser(name, help=f"{name} table files")
        table.add_argument("files", nargs="+")
        table.set_defaults(run=function)

    commands.add_parser("start", help="set the run bit").set_defaults(run=command_start)
    commands.add_parser("stop", help="clear the run bit").set_defaults(run=command_stop)

    reset = commands.add_parser("reset", help="pulse domain resets")
    reset.add_argument("domains", nargs="+", choices=DOMAINS)
    reset.add_argument("--no-wait", action="store_true", help="do not wait for core ready")
    reset.add_argument("--ready-wait", type=float, default=1.0, help="seconds to wait for core ready")
    reset.set_defaults(run=command_reset)

    commands.add_parser("counters", help="counters and link eyes").set_defaults(run=command_counters)

    linktest = commands.add_parser("linktest", help="bit error rate test of links and lanes")
    linktest.add_argument("--links", help="input links to check, such as 0,2-4 or all")
    linktest.add_argument("--lanes", help="output lanes that send the pattern")
    linktest.add_argument("--loop", action="append", default=[], metavar="LANE:LINK",
                          help="an output lane looped into an input link, which checks it")
    linktest.add_argument("--interval", type=float, default=1.0, help="seconds between reads of the counts")
    linktest.add_argument("--duration", type=float, help="seconds of the test; until an interrupt without it")
    linktest.add_argument("--stop-run", action="store_true", help="clear the run bit first")
    linktest.add_argument("--hold-wait", type=float, default=1.0,
                          help="seconds to wait for the tile to hold no event, and for the bits to clear")
    linktest.set_defaults(run=command_linktest)

    phy = commands.add_parser("phy", help="PHY register access")
    phy.add_argument("operation", choices=("read", "write"))
    phy.add_argument("phy", type=number)
    phy.add_argument("register", type=number)
    phy.add_argument("value", type=number, nargs="?")
    phy.add_argument("--mdio-wait", type=float, default=1.0, help="seconds to wait for a frame to end")
    phy.set_defaults(run=command_phy)

    drain = commands.add_parser("drain", help="drain the spy ring into a file")
    drain.add_argument("file")
    drain.add_argument("--sessions", type=int, default=3, choices=(1, 2, 3))
    drain.add_argument("--pass-words", type=number, default=262144)
    drain.add_argument("--interval", type=float, default=0.05)
    drain.add_argument("--report", type=float, default=1.0)
    drain.add_argument("--duration", type=float)
    drain.add_argument("--until-empty", action="store_true")
    drain.add_argument("--new", action="store_true")
    drain.set_defaults(direct=command_drain)

    decode = commands.add_parser("decode", help="print a drain file")
    decode.add_argument("file")
    decode.add_argument("--hits", action="store_true")
    decode.add_argument("--summary", action="store_true")
    decode.set_defaults(direct=command_decode)
    return top


def main(argv=None):
    args = parser().parse_args(argv)
    try:
        if hasattr(args, "direct"):
            return args.direct(args) or DONE
        log = stderr_log if args.verbose else None
        client = Client(args.host, args.port, timeout=args.timeout, retries=args.retries, log=log)
        try:
            args.run(Tile(client, log=log), args)
        finally:
            client.close()
        return DONE
    except OperationRefused as error:
        print(f"richctl: refused: {error}", file=sys.stderr)
        return REFUSED
    except OutcomeUnknown as error:
        print(f"richctl: unknown outcome: {error}", file=sys.stderr)
        return UNKNOWN_OUTCOME
    except (CheckFailed, DrainFormatError, LinkTestCheck) as error:
        print(f"richctl: {error}", file=sys.stderr)
        return CHECK_FAILED
    except (NoReply, ProtocolError, RichctlError) as error:
        print(f"richctl: {error}", file=sys.stderr)
        return NO_REPLY
    except BrokenPipeError:
        sys.stdout = open(os.devnull, "w")
        return DONE
    except KeyError as error:
        print(f"richctl: no register named {error}", file=sys.stderr)
        return USAGE
    except (ValueError, IndexError, OSError) as error:
        print(f"richctl: {error}", file=sys.stderr)
        return USAGE


if __name__ == "__main__":
    sys.exit(main())
