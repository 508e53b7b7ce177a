#!/usr/bin/env python3
"""Setup slack of every register endpoint of a routed design, from its SDF.

nextpnr prints one critical path per clock; this lists every failing endpoint, grouped
by the hierarchy of its cell, so one run shows all the paths that need work.
"""
import argparse
import collections
import heapq
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_check  # noqa: E402


def setup_checks(path):
    """Setup requirement of every data pin, read from the first triple of SETUPHOLD."""
    text = Path(path).read_text()
    result = {}
    cell_pattern = re.compile(r"\(CELL\s*\(CELLTYPE\s+\"[^\"]*\"\)\s*\(INSTANCE\s*([^)]*)\)(.*?)(?=\(CELL\s*\(CELLTYPE|\Z)", re.S)
    for match in cell_pattern.finditer(text):
        instance = hold_check.unescape(match.group(1).strip())
        prefix = instance + "/" if instance else ""
        for m in re.finditer(r"\(SETUPHOLD\s+(?:\((?:posedge|negedge)\s+(\S+)\)|(\S+))\s+\((?:posedge|negedge)\s+(\S+)\)\s+" + hold_check.TRIPLE, match.group(2)):
            data = m.group(1) or m.group(2)
            result[(prefix + hold_check.unescape(data), prefix + hold_check.unescape(m.group(3)))] = float(m.group(6) or 0)
    return result


def arrivals(edges, launches, clocks, sources=()):
    """Latest arrival at every pin per launching clock source, and the pin before it.

    Registers launch at their latest clock arrival. Each extra source (pin, name) starts at
    zero and is counted apart from any clock of the same pin.
    """
    graph = collections.defaultdict(list)
    for source, sink, _, high in edges:
        graph[source].append((sink, high))
    latest = {}
    previous = {}
    heap = []
    starts = [(output, clocks[clock_pin][0], clocks[clock_pin][2] + high) for clock_pin, output, _, high in launches]
    starts += [(pin, name, 0.0) for pin, name in sources]
    for output, root, value in starts:
        key = (output, root)
        if value > latest.get(key, -1.0):
            latest[key] = value
            heapq.heappush(heap, (-value, output, root))
    visits = 0
    while heap:
        negative, pin, root = heapq.heappop(heap)
        if -negative < latest.get((pin, root), -1.0):
            continue
        visits += 1
        if visits > 20_000_000:
            sys.exit("setup_report: propagation did not settle (combinational loop?)")
        for sink, high in graph[pin]:
            if sink in clocks:
                continue
            key = (sink, root)
            value = -negative + high
            if value > latest.get(key, -1.0):
                latest[key] = value
                previous[key] = pin
                heapq.heappush(heap, (-value, sink, root))
    return latest, previous


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--clock", action="append", required=True,
                        help="SOURCE_SUBSTRING=MHZ, the frequency of the clocks whose source pin contains it")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels used to group endpoints")
    parser.add_argument("--show", type=int, default=30)
    parser.add_argument("--paths", type=int, default=0,
                        help="trace the worst path of this many of the worst groups back to its launch")
    parser.add_argument("--crossings", action="store_true",
                        help="list the longest routed delay of every path between two clock sources")
    args = parser.parse_args()
    periods = []
    for item in args.clock:
        key, _, value = item.partition("=")
        periods.append((key, 1e6 / float(value)))
    edges, launches, checks = hold_check.parse(args.sdf)
    setups = setup_checks(args.sdf)
    clock_pins = {c[1] for c in checks} | {launch[0] for launch in launches}
    clocks = hold_check.clock_arrivals(edges, clock_pins)

    latest, previous = arrivals(edges, launches, clocks)

    if args.crossings:
        by_pin = collections.defaultdict(dict)
        for (pin, root), value in latest.items():
            by_pin[pin][root] = value
        longest = collections.defaultdict(float)
        for data, clock_pin, _, _ in checks:
            capture = clocks[clock_pin][0]
            for launch, value in by_pin.get(data, {}).items():
                if launch != capture:
                    group = ".".join(data.split(".")[:args.depth])
                    group = re.sub(r"_TRELLIS_\w*|\$\S*|/\w+$", "", group)
                    key = (launch, capture, re.sub(r"\[\d+\]", "[]", group))
                    longest[key] = max(longest[key], value)
        for (launch, capture, group), value in sorted(longest.items()):
            print(f"{launch[:26]:26s} -> {capture[:26]:26s} {group[:60]:60s} {value / 1000:7.3f} ns")
        return

    roots = {clocks[c[1]][0] for c in checks}
    for key, _ in periods:
        if not any(key in root for root in roots):
            sys.exit(f"setup_report: no clock source contains '{key}'; sources: {', '.join(sorted(roots))}")

    failing = collections.defaultdict(list)
    worst = {}
    for data, clock_pin, _, _ in checks:
        root, early, _ = clocks[clock_pin]
        period = next((p for key, p in periods if key in root), None)
        if period is None:
            continue
        arrival = latest.get((data, root))
        if arrival is None:
            continue
        slack = period + early - setups.get((data, clock_pin), 0.0) - arrival
        if slack < worst.get(root, (float("inf"), ""))[0]:
            worst[root] = (slack, data)
        if slack < 0:
            group = ".".join(data.split(".")[:args.depth])
            failing[(root, group)].append((slack, data))
    for root, (slack, data) in sorted(worst.items()):
        print(f"{root:40s} worst setup slack {slack / 1000:8.3f} ns at {data[:100]}")
    print()
    rows = sorted(failing.items(), key=lambda item: min(item[1]))
    for (root, group), slacks in rows[:args.show]:
        print(f"{root[:24]:24s} {group[:70]:70s} {len(slacks):6d} endpoints, worst {min(slacks)[0] / 1000:8.3f} ns")
    for (root, group), slacks in rows[:args.paths]:
        slack, pin = min(slacks)
        print(f"\n{group}: {slack / 1000:.3f} ns")
        trace = []
        while pin is not None:
            trace.append((pin, latest.get((pin, root), 0.0)))
            pin = previous.get((pin, root))
        for pin, value in reversed(trace):
            print(f"  {value / 1000:8.3f}  {pin[:120]}")


if __name__ == "__main__":
    main()
