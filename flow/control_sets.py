#!/usr/bin/env python3
"""Fold the enable and the synchronous set or reset of flip-flops with a control set of
their own into a LUT in front of them.

The two flip-flops of an ECP5 slice share their clock, clock enable and set-reset. A
flip-flop whose clock, enable and set-reset no other flip-flop shares can only go to a
slice whose other flip-flop is free, and at the fill of the tile the placer's final
legalization put such flip-flops far from their logic several times as often as the
others (on one seed, 10.7 % of them more than 20 tiles from the median of the cells on
their nets, against 2 to 4 % for the others). Such a flip-flop keeps its clock and takes

    D = set-reset active ? set value : (enable active ? DI : Q)

from a LUT4, with its enable tied high and its set-reset tied low, which changes no
function. Flip-flops with an asynchronous set-reset or an inverted clock stay as they
are. A parameter value that the script does not know stops it with an error.
"""
import argparse
import collections
import json
import sys

KNOWN = {
    "CLKMUX": {"CLK", "INV"},
    "CEMUX": {"CE", "INV", "1", "0"},
    "LSRMUX": {"LSR", "INV", "0", "1"},
    "REGSET": {"RESET", "SET"},
    "SRMODE": {"LSR_OVER_CE", "ASYNC"},
    "GSR": {"DISABLED", "ENABLED"},
}


def fail(message):
    sys.exit(f"control_sets.py: {message}")


def parameter(cell, name, default):
    value = cell["parameters"].get(name, default)
    # yosys writes a string parameter that looks like a bit vector with a trailing space
    value = value.rstrip(" ") if isinstance(value, str) else value
    if value not in KNOWN[name]:
        fail(f"flip-flop with {name} = {value!r}")
    return value


def signal(bits, port, name):
    if bits is None:
        return None
    if len(bits) != 1:
        fail(f"flip-flop {name} with {len(bits)} bits on {port}")
    return bits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--largest", type=int, default=1,
                        help="fold control sets of at most this many flip-flops")
    args = parser.parse_args()

    design = json.loads(open(args.netlist).read())
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")

    flops = {}
    sets = collections.Counter()
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for port in cell["connections"]:
            if port not in ("CLK", "CE", "LSR", "DI", "Q"):
                fail(f"flip-flop {name} with port {port}")
        clock_mux = parameter(cell, "CLKMUX", "CLK")
        enable_mux = parameter(cell, "CEMUX", "1")
        reset_mux = parameter(cell, "LSRMUX", "LSR")
        regset = parameter(cell, "REGSET", "RESET")
        mode = parameter(cell, "SRMODE", "LSR_OVER_CE")
        parameter(cell, "GSR", "DISABLED")
        con = cell["connections"]
        clock = signal(con.get("CLK"), "CLK", name)
        enable = signal(con.get("CE"), "CE", name) if enable_mux in ("CE", "INV") else enable_mux
        reset = signal(con.get("LSR"), "LSR", name)
        if reset is None:
            reset = "0"
        if reset_mux in ("0", "1"):
            reset = reset_mux
        key = (str(clock), clock_mux, str(enable), enable_mux, str(reset), reset_mux, mode)
        sets[key] += 1
        flops[name] = (key, enable_mux, reset_mux, regset, mode, enable, reset)

    if not flops:
        fail("no TRELLIS_FF cell in the netlist")

    next_bit = 1 + max(
        [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
        + [b for cell in module["cells"].values() for bits in cell["connections"].values()
           for b in bits if isinstance(b, int)])

    folded = 0
    kept_async = 0
    for name, (key, enable_mux, reset_mux, regset, mode, enable, reset) in sorted(flops.items()):
        if sets[key] > args.largest:
            continue
        cell = module["cells"][name]
        enable_constant = enable_mux in ("1", "0")
        reset_constant = reset in ("0", "1")
        reset_active_constant = None
        if reset_mux in ("0", "1"):
            reset_constant = True
            reset_active_constant = reset_mux == "1"
        elif reset_constant:
            reset_active_constant = (reset == "1") == (reset_mux == "LSR")
        if enable_constant and reset_constant and enable_mux == "1" and not reset_active_constant:
            continue  # already a plain flip-flop
        if mode == "ASYNC" or key[1] != "CLK":
            kept_async += 1
            continue
        set_value = 1 if regset == "SET" else 0
        bits = []
        for index in range(16):
            a, b, c, d = index & 1, (index >> 1) & 1, (index >> 2) & 1, (index >> 3) & 1
            reset_active = (d == 1) if reset_mux == "LSR" else (d == 0)
            if reset_constant:
                reset_active = reset_active_constant
            if enable_mux == "CE":
                enable_active = c == 1
            elif enable_mux == "INV":
                enable_active = c == 0
            else:
                enable_active = enable_mux == "1"
            bits.append(set_value if reset_active else (a if enable_active else b))
        con = cell["connections"]
        data = con["DI"]
        lut_out = next_bit
        next_bit += 1
        lut = {
            "hide_name": 0,
            "type": "LUT4",
            "parameters": {"INIT": "".join(str(bits[i]) for i in range(15, -1, -1))},
            "attributes": {"src": "flow/control_sets.py"},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {
                "A": list(data),
                "B": list(con["Q"]),
                "C": [enable] if not enable_constant else ["0"],
                "D": [reset] if not reset_constant else ["0"],
                "Z": [lut_out],
            },
        }
        # cells and nets share one name space in yosys
        lut_name = name + "$fold"
        net_name = name + "$fold_d"
        if lut_name in module["cells"] or net_name in module["netnames"]:
            fail(f"cell {lut_name} or net {net_name} exists already")
        module["cells"][lut_name] = lut
        module["netnames"][net_name] = {"hide_name": 0, "bits": [lut_out], "attributes": {}}
        con["DI"] = [lut_out]
        con.pop("CE", None)
        cell["port_directions"].pop("CE", None)
        con["LSR"] = ["0"]
        cell["parameters"]["CEMUX"] = "1 "
        cell["parameters"]["LSRMUX"] = "LSR"
        cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
        folded += 1

    with open(args.output, "w") as file:
        json.dump(design, file)
    singles = sum(1 for n in sets.values() if n <= args.largest)
    print(f"control_sets.py: {folded} flip-flops folded into a LUT, {kept_async} with an asynchronous "
          f"set-reset or an inverted clock kept, of {len(flops)} flip-flops in {len(sets)} control sets, "
          f"{singles} of them with at most {args.largest} flip-flops")


if __name__ == "__main__":
    main()
