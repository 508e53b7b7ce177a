#!/usr/bin/env python3
"""Summarize the place-and-route seeds: clocks, hold, crossings, utilization and run time.

Every clock of the clock table must appear in every seed's final timing report and every
seed must have a hold report and a crossing report; a missing figure fails the summary.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import gen_clocks  # noqa: E402

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "ECLKSYNCB", "CLKDIVF"]


def clock_table():
    table = gen_clocks.clock_table(ROOT / "doc" / "specification.rst")
    return {row["Net"]: float(row["Frequency (MHz)"]) for row in table}


def final_fmax(log):
    """Last 'Max frequency' line per clock, i.e. the post-route figures."""
    found = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log):
        found[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return found


def utilization(log):
    block = log[log.rfind("Device utilisation"):]
    result = {}
    for match in re.finditer(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", block, re.M):
        result.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
    return result


def match_clock(net, fmax):
    for name, value in fmax.items():
        if name == net or name.endswith("$" + net) or re.search(rf"(^|[$.]){re.escape(net)}($|[$.])", name):
            return name, value
    return None, None


def clock_users(folder):
    """Register clock pins per net, written by flow/clock_users.py after routing."""
    path = folder / "clock_users.txt"
    if not path.exists():
        return None
    users = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\d+) (\d+) (\S+)", line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        users[match.group(3)] = (int(match.group(1)), int(match.group(2)))
    return users


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--committed", required=True)
    args = parser.parse_args()
    clocks = clock_table()
    problems = []
    met_seeds = []
    lines = []
    for seed in args.seeds:
        folder = Path(args.folder) / f"seed{seed}"
        log_path = folder / "pnr.log"
        if not log_path.exists():
            problems.append(f"seed {seed}: no log")
            continue
        log = log_path.read_text(errors="replace")
        exit_code = (folder / "exit_code").read_text().strip() if (folder / "exit_code").exists() else "?"
        run_time = (folder / "time.txt").read_text().strip() if (folder / "time.txt").exists() else "?"
        # an unrouted seed has only the placer's estimates in its log, which are not figures;
        # a seed whose crossings fail keeps its report under the temporary name
        report_path = folder / "report.json"
        routed = report_path.exists() or (folder / "report.tmp.json").exists()
        if not routed or "Routing complete" not in log:
            lines.append(f"seed {seed}{' (committed)' if seed == args.committed else ''}: "
                         f"not routed, exit {exit_code}, {run_time}")
            # the last router2 iteration tells congestion (overused wires) from a timing-driven
            # rip-up that still had failing arcs at the stop
            iterations = re.findall(r"iter=(\d+) wires=\d+ overused=(\d+) overuse=\d+(?: tmgfail=(\d+))?", log)
            if iterations:
                number, overused, failing = iterations[-1]
                lines.append(f"  stopped after router2 iteration {number}: {overused} overused wires"
                             + (f", {failing} arcs failing timing" if failing else ""))
            estimates = final_fmax(log)
            for net in clocks:
                _, value = match_clock(net, estimates)
                if value is not None:
                    lines.append(f"  {net:14s} placer estimate {value[0]:7.2f} MHz")
            congestion = folder / "congestion.txt"
            if not congestion.exists():
                problems.append(f"seed {seed}: not routed and no congestion report")
                continue
            report = congestion.read_text().splitlines()
            if not report or not report[0].startswith("router2 iterations") or "net groups, overused wire-iterations:" not in report:
                problems.append(f"seed {seed}: congestion report unreadable")
                continue
            start = report.index("net groups, overused wire-iterations:") + 1
            lines.append(f"  {report[0]}, most overused net groups:")
            lines.extend("  " + line for line in report[start:start + 3])
            continue
        fmax = final_fmax(log)
        users = clock_users(folder)
        lines.append(f"seed {seed}{' (committed)' if seed == args.committed else ''}: exit {exit_code}, {run_time}")
        all_met = True
        for net, target in clocks.items():
            name, value = match_clock(net, fmax)
            if value is None:
                if users is None:
                    lines.append(f"  {net:14s} target {target:7.2f} MHz  not reported, no clock user list")
                    problems.append(f"seed {seed}: {net} has no timing figure and no clock user list")
                    all_met = False
                    continue
                # the global net of a clock and its source net both carry its name
                registers = others = 0
                for name, (count, other) in users.items():
                    if match_clock(net, {name: None})[0] is not None:
                        registers += count
                        others += other
                if registers:
                    lines.append(f"  {net:14s} target {target:7.2f} MHz  not reported, {registers} register clock pins")
                    problems.append(f"seed {seed}: {net} clocks {registers} registers but has no timing figure")
                    all_met = False
                else:
                    lines.append(f"  {net:14s} target {target:7.2f} MHz  clocks no register "
                                 f"({others} PLL, buffer, gearbox or forwarded-clock pins)")
                continue
            achieved, verdict, _ = value
            lines.append(f"  {net:14s} target {target:7.2f} MHz  achieved {achieved:7.2f} MHz  {verdict}")
            if verdict != "PASS":
                all_met = False
        hold_path = folder / "hold.txt"
        if hold_path.exists():
            hold = hold_path.read_text()
            lines.append("  hold: " + ("PASS" if "hold_check: PASS" in hold else "FAIL or incomplete"))
            if "hold_check: PASS" not in hold:
                all_met = False
        else:
            lines.append("  hold: no report")
            problems.append(f"seed {seed}: no hold report")
            all_met = False
        if "Hold/min time violation" in log:
            lines.append("  nextpnr reports hold violations")
            all_met = False
        crossings_path = folder / "crossings.txt"
        crossings = [line for line in crossings_path.read_text().splitlines() if line.strip()] if crossings_path.exists() else []
        if not crossings:
            lines.append("  crossings: no report")
            problems.append(f"seed {seed}: no crossing report")
            all_met = False
        elif not crossings[-1].startswith("crossing_check: PASS"):
            lines.append("  crossings: " + crossings[-1].removeprefix("crossing_check: "))
            lines.extend("    " + line.strip() for line in crossings if re.search(r"\s(OVER|MISSING)\s", line))
            all_met = False
        else:
            lines.append("  crossings: " + crossings[-1].removeprefix("crossing_check: "))
        if not report_path.exists() and crossings and crossings[-1].startswith("crossing_check: PASS"):
            problems.append(f"seed {seed}: routed, but its recipe stopped before the end")
            all_met = False
        if all_met and exit_code == "0":
            met_seeds.append(seed)
        usage = utilization(log)
        if usage:
            lines.append("  " + ", ".join(f"{k} {usage[k][0]}/{usage[k][1]}" for k in RESOURCES if k in usage))
    print("\n".join(lines))
    print(f"seeds meeting every clock, hold and crossing bound: {' '.join(met_seeds) or 'none'}")
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        sys.exit(1)
    if args.committed not in met_seeds or len(met_seeds) < 2:
        sys.exit("pnr_summary: timing or a crossing bound is not met on the committed seed and one other")


if __name__ == "__main__":
    main()
