#!/usr/bin/env python3
"""Hold check of a routed design from the SDF that nextpnr writes.

nextpnr prints hold violations when it finds some and prints nothing otherwise, so this
script gives the positive figure: for every register-to-register path whose launch and
capture clocks come from the same clock source, the earliest data arrival is compared
with the latest capture clock arrival plus the hold requirement. Paths between different
clock sources are crossings, counted and left to the crossing list.
"""
import argparse
import collections
import heapq
import re
import sys
from pathlib import Path

TRIPLE = r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)"
CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def minimum(triples):
    values = [float(v) for triple in triples for v in triple[:1] if v != ""]
    return min(values) if values else 0.0


def maximum(triples):
    values = [float(v) for triple in triples for v in triple[2:] if v != ""]
    return max(values) if values else 0.0


def tokens(text):
    return re.findall(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\"])+", text)


def parse(path):
    """Return edges, clocked arcs and hold checks, all in ps."""
    text = Path(path).read_text()
    if "(DELAYFILE" not in text[:200]:
        sys.exit(f"hold_check: {path} is not an SDF file")
    edges = []          # (from, to, min, max)
    launches = []       # (clock pin, output pin, min, max)
    checks = []         # (data pin, clock pin, edge, hold)
    celltypes = {}
    cell_pattern = re.compile(r"\(CELL\s*\(CELLTYPE\s+\"([^\"]*)\"\)\s*\(INSTANCE\s*([^)]*)\)(.*?)(?=\(CELL\s*\(CELLTYPE|\Z)", re.S)
    count = 0
    for match in cell_pattern.finditer(text):
        count += 1
        celltype, instance, body = match.group(1), unescape(match.group(2).strip()), match.group(3)
        prefix = instance + "/" if instance else ""
        for m in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s*" + TRIPLE + r"\s*\)", body):
            source, sink = prefix + unescape(m.group(1)), prefix + unescape(m.group(2))
            triples = [m.group(3, 4, 5), m.group(6, 7, 8)]
            edges.append((source, sink, minimum(triples), maximum(triples)))
        cell_clocks = set(re.findall(r"\((?:SETUPHOLD|SETUP|HOLD)\s+(?:\((?:posedge|negedge)\s+\S+\)|\S+)\s+\((?:posedge|negedge)\s+(\S+)\)", body))
        for m in re.finditer(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+" + TRIPLE + r"\s*" + TRIPLE + r"\s*\)", body):
            source, sink = m.group(1), m.group(2)
            triples = [m.group(3, 4, 5), m.group(6, 7, 8)]
            edge = re.match(r"\((posedge|negedge)\s+(\S+)\)", source)
            clock = edge.group(2) if edge else (source if source in cell_clocks else None)
            if clock is not None:
                launches.append((prefix + unescape(clock), prefix + unescape(sink), minimum(triples), maximum(triples)))
            else:
                edges.append((prefix + unescape(source), prefix + unescape(sink), minimum(triples), maximum(triples)))
                if celltype in CLOCK_BUFFERS:
                    celltypes[prefix + unescape(sink)] = celltype
        for m in re.finditer(r"\((SETUPHOLD|HOLD)\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+\((posedge|negedge)\s+(\S+)\)\s+" + TRIPLE + r"(?:\s*" + TRIPLE + r")?\s*\)", body):
            kind, data, clock_edge, clock = m.group(1), m.group(2), m.group(3), m.group(4)
            data = re.sub(r"\((?:posedge|negedge)\s+(\S+)\)", r"\1", data)
            hold = m.group(8, 9, 10) if kind == "SETUPHOLD" else m.group(5, 6, 7)
            if hold[0] is None:
                sys.exit(f"hold_check: cannot read the hold value of {instance} {data}")
            checks.append((prefix + unescape(data), prefix + unescape(clock), clock_edge, maximum([hold])))
    if count == 0:
        sys.exit(f"hold_check: no CELL entries in {path}")
    return edges, launches, checks


def clock_arrivals(edges, clock_pins):
    """Earliest and latest arrival and source of every clock pin, walking back to a source."""
    incoming = collections.defaultdict(list)
    for source, sink, low, high in edges:
        incoming[sink].append((source, low, high))
    memo = {}

    def walk(pin, depth=0):
        if pin in memo:
            return memo[pin]
        if depth > 64:
            sys.exit(f"hold_check: clock path of {pin} is longer than 64 arcs")
        if not incoming[pin]:
            memo[pin] = (pin, 0.0, 0.0)
            return memo[pin]
        results = [(walk(src, depth + 1), low, high) for src, low, high in incoming[pin]]
        roots = {r[0][0] for r in results}
        if len(roots) > 1:
            sys.exit(f"hold_check: clock pin {pin} is reached from several sources {sorted(roots)[:3]}")
        root = roots.pop()
        memo[pin] = (root, min(r[0][1] + r[1] for r in results), max(r[0][2] + r[2] for r in results))
        return memo[pin]

    return {pin: walk(pin) for pin in clock_pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--report", help="write the per-clock summary here")
    args = parser.parse_args()
    edges, launches, checks = parse(args.sdf)
    if not checks:
        sys.exit("hold_check: the SDF holds no hold check")
    clock_pins = {c[1] for c in checks} | {l[0] for l in launches}
    clocks = clock_arrivals(edges, clock_pins)

    # earliest data arrival from every launching register, per clock source
    graph = collections.defaultdict(list)
    for source, sink, low, _ in edges:
        graph[source].append((sink, low))
    best = {}
    heap = []
    for clock_pin, output, low, _ in launches:
        root, early, _ = clocks[clock_pin]
        key = (output, root)
        arrival = early + low
        if arrival < best.get(key, float("inf")):
            best[key] = arrival
            heapq.heappush(heap, (arrival, output, root))
    while heap:
        arrival, pin, root = heapq.heappop(heap)
        if arrival > best.get((pin, root), float("inf")):
            continue
        for sink, low in graph[pin]:
            if sink in clocks:
                continue
            key = (sink, root)
            if arrival + low < best.get(key, float("inf")):
                best[key] = arrival + low
                heapq.heappush(heap, (arrival + low, sink, root))
    by_pin = collections.defaultdict(dict)
    for (pin, root), arrival in best.items():
        by_pin[pin][root] = arrival

    summary = collections.defaultdict(lambda: {"endpoints": 0, "worst": float("inf"), "where": "", "violations": 0})
    crossings = collections.Counter()
    unlaunched = 0
    for data, clock_pin, _, hold in checks:
        root, _, late = clocks[clock_pin]
        arrivals = by_pin.get(data, {})
        for other in arrivals:
            if other != root:
                crossings[(other, root)] += 1
        if root not in arrivals:
            unlaunched += 1
            continue
        slack = arrivals[root] - (late + hold)
        entry = summary[root]
        entry["endpoints"] += 1
        if slack < entry["worst"]:
            entry["worst"], entry["where"] = slack, data
        if slack < 0:
            entry["violations"] += 1

    lines = [f"{'clock source':60s} {'endpoints':>9s} {'worst hold slack (ns)':>22s} {'violations':>10s}"]
    for root, entry in sorted(summary.items()):
        lines.append(f"{root[:60]:60s} {entry['endpoints']:9d} {entry['worst'] / 1000:22.3f} {entry['violations']:10d}")
    lines.append(f"checks with no register launch in their own clock (ports, crossings): {unlaunched}")
    lines.append(f"register paths between different clock sources: {sum(crossings.values())}")
    for root, entry in sorted(summary.items()):
        if entry["violations"]:
            lines.append(f"worst violation in {root}: {entry['where']}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    if not summary:
        sys.exit("hold_check: no register-to-register path was checked")
    violations = sum(e["violations"] for e in summary.values())
    if violations:
        sys.exit(f"hold_check: FAIL, {violations} hold violations")
    print("hold_check: PASS")


if __name__ == "__main__":
    main()
