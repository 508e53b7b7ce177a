#!/usr/bin/env python3
"""Routed delay of every clock crossing of a routed design against its bound.

The crossings, their capturing registers and their bounds are the rows of
doc/crossings.csv. The delay of a crossing is the latest arrival at a capturing register
counted from its launching clock's source, or from the pad or PLL pin for a source
without a clock, as in setup_report.py. A seed fails when a delay exceeds its bound, when
a row has no measured path, or when a path between two clock sources matches no row.
"""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import gen_clocks  # noqa: E402
import hold_check  # noqa: E402
import setup_report  # noqa: E402

# SDF pins of the clock sources and of the sources without a clock, by the names that the
# rows use. An edge clock is related to its divided clock and takes its name, wherever the
# walk back from a register's clock pin ends (PLL output, edge clock buffer or divider).
SOURCES = {
    "clk_exp": r"clk_exp\$tr_io/O",
    "rgmii_rxc": r"rgmii_rxc\$tr_io/O",
    "clk_sub": r"(.*\.)?pll_d/CLKOP",
    "clk_core": r"(.*\.)?pll_a/CLKOS",
    "sclk_link_l": r"(.*\.)?(pll_a/CLKOP|edge_sync_l/ECLKO|divider_l/CDIVX)",
    "sclk_link_r": r"(.*\.)?(pll_c/CLKOP|edge_sync_r/ECLKO|divider_r/CDIVX)",
    "clk_eth": r"(.*\.)?pll_b/CLKOP",
    "clk_eth90": r"(.*\.)?pll_b/CLKOS",
    "clk_sdram": r"(.*\.)?pll_b/CLKOS2",
    "clk_sdram_ph": r"(.*\.)?pll_b/CLKOS3",
    "lock_a": r"(.*\.)?pll_a/LOCK",
    "lock_b": r"(.*\.)?pll_b/LOCK",
    "lock_c": r"(.*\.)?pll_c/LOCK",
    "lock_d": r"(.*\.)?pll_d/LOCK",
    "phy_mdio": r"phy_mdio\$tr_io/O",
}

# clocks of one PLL with a fixed phase, timed by nextpnr as related clocks
RELATED = {"clk_eth90": "clk_eth", "clk_sdram_ph": "clk_sdram"}

# the bound of the data is in periods of the clock table's clocks, the receive clock by its port
CLOCK_ALIASES = {"clk_rx": "rgmii_rxc"}

COLUMNS = ["Crossing", "From", "To", "Synchronizer", "Endpoints", "Bound (periods)", "Bound (ns)", "Reason",
           "Routed delay (ns)"]


def fail(message):
    sys.exit(f"crossing_check: {message}")


def periods(spec):
    result = {}
    for row in gen_clocks.clock_table(spec):
        net = row["Net"].replace("``", "").strip()
        result[net] = 1000.0 / float(row["Frequency (MHz)"])
    for alias, net in CLOCK_ALIASES.items():
        result[alias] = result[net]
    return result


def bound_of(expression, clock_periods):
    """Bound in ns of a sum of periods such as '2 sclk_link_l + clk_core', or None."""
    if expression.strip() == "none":
        return None
    total = 0.0
    for term in expression.split("+"):
        match = re.fullmatch(r"\s*(?:(\d+)\s+)?(\w+)\s*", term)
        if not match or match.group(2) not in clock_periods:
            raise ValueError(f"bound '{expression}': cannot read '{term.strip()}'")
        total += int(match.group(1) or 1) * clock_periods[match.group(2)]
    return total


def pattern(text):
    """A glob where only * is special, so the brackets of instance names match themselves."""
    return re.compile("".join(".*" if c == "*" else re.escape(c) for c in text))


def read_rows(path, clock_periods):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        for number, row in enumerate(reader, 1):
            names = {"From": row["From"].split(), "To": row["To"].split()}
            for column, values in names.items():
                if not values:
                    raise ValueError(f"{path}: row {number} has no {column}")
                for name in values:
                    if name not in SOURCES and name not in CLOCK_ALIASES:
                        raise ValueError(f"{path}: row {number}: '{name}' is no clock or source of the list")
            endpoints = row["Endpoints"].split()
            if not endpoints:
                raise ValueError(f"{path}: row {number} has no endpoint pattern")
            bound = bound_of(row["Bound (periods)"], clock_periods)
            stated = row["Bound (ns)"].strip()
            if bound is None:
                if stated != "none":
                    raise ValueError(f"{path}: row {number}: no bound in periods but '{stated}' ns")
                if not row["Reason"].strip():
                    raise ValueError(f"{path}: row {number} has no bound and no reason")
            elif not re.fullmatch(r"\d+(\.\d+)?", stated) or abs(float(stated) - bound) > 0.05:
                raise ValueError(f"{path}: row {number}: {row['Bound (periods)']} is {bound:.2f} ns, not '{stated}'")
            rows.append({
                "number": number,
                "name": row["Crossing"].strip(),
                "from": {CLOCK_ALIASES.get(n, n) for n in names["From"]},
                "to": {CLOCK_ALIASES.get(n, n) for n in names["To"]},
                "patterns": [(pattern(p), len(p.replace("*", ""))) for p in endpoints],
                "bound": bound,
            })
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def name_of(pin, compiled):
    names = [name for name, regex in compiled.items() if regex.fullmatch(pin)]
    if len(names) > 1:
        fail(f"source {pin} matches several names: {', '.join(names)}")
    return names[0] if names else None


def best_row(rows, launch, capture, instance):
    """The row of the longest pattern that matches, so a unit's synchronizer can have its own row."""
    found = []
    for row in rows:
        if launch in row["from"] and capture in row["to"]:
            lengths = [length for regex, length in row["patterns"] if regex.fullmatch(instance)]
            if lengths:
                found.append((max(lengths), row["number"], row))
    found.sort(key=lambda item: -item[0])
    if len(found) > 1 and found[0][0] == found[1][0]:
        fail(f"{launch} -> {capture} at {instance} matches rows {found[0][1]} and {found[1][1]} alike")
    return found[0][2] if found else None


def measure(sdf, rows):
    """Measured rows and the crossings that match no row."""
    edges, launches, checks = hold_check.parse(sdf)
    if not checks:
        fail(f"{sdf} holds no timing check")
    clock_pins = {c[1] for c in checks} | {launch[0] for launch in launches}
    clocks = hold_check.clock_arrivals(edges, clock_pins)
    compiled = {name: re.compile(regex) for name, regex in SOURCES.items()}

    # every clock source must have a name, and every named source without a clock is a start
    clock_names = {}
    for root in {entry[0] for entry in clocks.values()}:
        name = name_of(root, compiled)
        if name is None:
            fail(f"clock source {root} is not in the source list")
        clock_names[root] = RELATED.get(name, name)
    any_source = re.compile("|".join(f"(?:{regex})" for regex in SOURCES.values()))
    pins = {p for edge in edges for p in edge[:2] if any_source.fullmatch(p)}
    starts = []
    for pin in sorted(pins):
        name = name_of(pin, compiled)
        if name is not None and pin not in clock_names:
            starts.append((pin, name))
        elif name is not None:
            starts.append((pin, clock_names[pin]))
    latest, previous = setup_report.arrivals(edges, launches, clocks, starts)

    by_pin = collections.defaultdict(dict)
    for (pin, source), value in latest.items():
        name = clock_names.get(source, source)
        if value > by_pin[pin].get(name, (-1.0,))[0]:
            by_pin[pin][name] = (value, source)

    measured = {}
    unlisted = collections.defaultdict(lambda: (-1.0, ""))
    for data, clock_pin, _, _ in checks:
        capture = clock_names[clocks[clock_pin][0]]
        instance = data.rpartition("/")[0]
        for launch, (value, source) in by_pin.get(data, {}).items():
            if launch == capture:
                continue
            row = best_row(rows, launch, capture, instance)
            if row is None:
                group = re.sub(r"\[\d+\]", "[]", re.sub(r"_TRELLIS_\w*|\$\S*", "", instance))
                key = (launch, capture, group)
                if value > unlisted[key][0]:
                    unlisted[key] = (value, data)
                continue
            if value > measured.get(row["number"], (-1.0,))[0]:
                trace = [data]
                while (trace[-1], source) in previous:
                    trace.append(previous[(trace[-1], source)])
                measured[row["number"]] = (value, launch, data, [(pin, latest[(pin, source)]) for pin in reversed(trace)])

    # A memory crossing has no routed path: a block RAM has a clock on each port, and a LUT
    # RAM is written on its own clock and read through the addresses of the other one.
    clocks_at = collections.defaultdict(set)
    for pin, names in by_pin.items():
        clocks_at[pin.rpartition("/")[0]].update(names)
    for clock_pin in clock_pins:
        clocks_at[clock_pin.rpartition("/")[0]].add(clock_names[clocks[clock_pin][0]])
    inside = {}
    for row in rows:
        if row["number"] in measured or row["bound"] is not None:
            continue
        for instance, names in clocks_at.items():
            if names & row["from"] and names & row["to"] and any(r.fullmatch(instance) for r, _ in row["patterns"]):
                inside[row["number"]] = instance
                break
    return measured, inside, dict(unlisted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--rows", default=str(ROOT / "doc" / "crossings.csv"))
    parser.add_argument("--spec", default=str(ROOT / "doc" / "specification.rst"))
    parser.add_argument("--table", help="write the table here as well")
    args = parser.parse_args()
    try:
        rows = read_rows(args.rows, periods(args.spec))
    except (OSError, ValueError) as error:
        fail(str(error))
    measured, inside, unlisted = measure(args.sdf, rows)

    lines = [f"{'row':>3s}  {'crossing':48s} {'bound (ns)':>10s} {'measured (ns)':>13s} {'margin (ns)':>11s}  verdict  worst path"]
    over = missing = 0
    traces = []
    for row in rows:
        number = row["number"]
        bound = "none" if row["bound"] is None else f"{row['bound']:.2f}"
        if number in measured:
            value, launch, data, trace = measured[number]
            value /= 1000
            if row["bound"] is None:
                margin, verdict = "", "no bound"
            else:
                margin = f"{row['bound'] - value:.2f}"
                verdict = "ok" if value <= row["bound"] else "OVER"
                if verdict == "OVER":
                    over += 1
                    traces.append((number, trace))
            lines.append(f"{number:3d}  {row['name'][:48]:48s} {bound:>10s} {value:13.2f} {margin:>11s}  {verdict:7s}  "
                         f"{launch} -> {data}")
        elif number in inside:
            lines.append(f"{number:3d}  {row['name'][:48]:48s} {bound:>10s} {'':>13s} {'':>11s}  {'memory':7s}  "
                         f"no routed path, both clocks at {inside[number]}")
        else:
            missing += 1
            lines.append(f"{number:3d}  {row['name'][:48]:48s} {bound:>10s} {'':>13s} {'':>11s}  MISSING  "
                         "no routed path matches the row")
    for number, trace in traces:
        lines.append("")
        lines.append(f"row {number}, path over its bound:")
        lines.extend(f"  {value / 1000:8.3f}  {pin}" for pin, value in trace)
    if unlisted:
        lines.append("")
        lines.append("crossings that match no row:")
        for (launch, capture, group), (value, data) in sorted(unlisted.items()):
            lines.append(f"  {launch} -> {capture}  {group}  {value / 1000:.2f} ns at {data}")
    problems = []
    if over:
        problems.append(f"{over} over their bound")
    if missing:
        problems.append(f"{missing} without a measured delay")
    if unlisted:
        problems.append(f"{len(unlisted)} unlisted")
    verdict = "crossing_check: " + (f"FAIL, {', '.join(problems)}" if problems else f"PASS, {len(rows)} rows")
    lines.append(verdict)
    text = "\n".join(lines)
    print(text)
    if args.table:
        Path(args.table).write_text(text + "\n")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
