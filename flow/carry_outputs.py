#!/usr/bin/env python3
"""Disconnect the carry outputs of CCU2C cells that nothing reads.

nextpnr-ecp5 ends every carry chain whose last COUT port is connected with a feed-out
CCU2C, whether or not the net has a reader. Synthesis leaves the carry out of most
chains on a net of its own with no reader, which costs two logic cells per chain.
Such a port is left unconnected (the constant x in the netlist, which nextpnr reads as
no net), which changes no function.
"""
import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    design = json.loads(open(args.netlist).read())
    module = design.get("modules", {}).get(args.top)
    if module is None:
        sys.exit(f"carry_outputs.py: no module {args.top} in {args.netlist}")

    readers = collections.Counter()
    for cell in module["cells"].values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"carry_outputs.py: cell of type {cell['type']} without port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                readers.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            readers.update(bit for bit in port["bits"] if isinstance(bit, int))

    chains = 0
    removed = 0
    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        chains += 1
        carry = cell["connections"].get("COUT")
        if carry is None or len(carry) != 1:
            sys.exit("carry_outputs.py: CCU2C without a single COUT bit")
        if isinstance(carry[0], int) and readers[carry[0]] == 0:
            cell["connections"]["COUT"] = ["x"]
            removed += 1

    if chains == 0:
        sys.exit("carry_outputs.py: no CCU2C cell in the netlist")
    with open(args.output, "w") as file:
        json.dump(design, file)
    print(f"carry_outputs.py: {removed} of {chains} CCU2C carry outputs had no reader")


if __name__ == "__main__":
    main()
