#!/usr/bin/env python3
"""Clock insertion and pad delays of the I/O registers, from the routed SDF.

The external timing budgets need the routed delay from each clock source to the clock
pin of every I/O register and from each input pad to its register. This prints them
grouped by port, earliest and latest, for the ports given by a pattern.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--ports", default=r"sdram|rgmii|link_rx|trig_tx|clk_exp|clk_osc")
    args = parser.parse_args()
    edges, launches, checks = hold_check.parse(args.sdf)
    clock_pins = {c[1] for c in checks} | {launch[0] for launch in launches}
    clocks = hold_check.clock_arrivals(edges, clock_pins)
    pattern = re.compile(args.ports)

    # clock insertion at I/O register clock pins, grouped by port name and clock source
    groups = collections.defaultdict(list)
    for pin, (root, early, late) in clocks.items():
        cell = pin.rsplit("/", 1)[0]
        if not pattern.search(cell) or not re.search(r"(?i)iologic|oddr|iddr|\$io|tr_io", cell + pin):
            continue
        port = re.sub(r"\[\d+\]", "[]", re.search(pattern, cell).group(0) + cell[re.search(pattern, cell).end():].split("$")[0])
        groups[(port, root)].append((early, late))
    if not groups:
        sys.exit("io_timing: no I/O register clock pin matched")
    print(f"{'port':40s} {'clock source':50s} {'pins':>4s} {'insertion min-max (ns)':>24s}")
    for (port, root), values in sorted(groups.items()):
        low = min(v[0] for v in values) / 1000
        high = max(v[1] for v in values) / 1000
        print(f"{port[:40]:40s} {root[:50]:50s} {len(values):4d} {low:11.3f} - {high:.3f}")

    # pad to register data paths
    print()
    print(f"{'input path':70s} {'min-max (ns)':>16s}")
    for source, sink, low, high in edges:
        if pattern.search(source) and ("DI" in sink.rsplit("/", 1)[-1] or "PADDI" in source):
            if re.search(r"(?i)iologic", sink):
                print(f"{(source + ' -> ' + sink)[:70]:70s} {low / 1000:7.3f} - {high / 1000:.3f}")


if __name__ == "__main__":
    main()
