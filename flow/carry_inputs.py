#!/usr/bin/env python3
"""Let carry chains with a constant carry input make that carry in their own first half.

nextpnr-ecp5 starts every carry chain whose first CCU2C has its CIN port on a net, a
constant net included, with a feed-in CCU2C that brings the carry in from the fabric,
which costs two logic cells per chain. Synthesis ties the CIN of most chains to a
constant. Where the chain's top half is unused (its sum and the carry out have no
reader), the halves of the chain move up by one: the top half is dropped, and the
bottom half becomes a carry generator whose LUT4 is 0, so that it never passes the
carry of the slice before it, and whose two-input generate term is the constant. The
chain then starts with CIN unconnected, needs no feed-in, and keeps its cells.

A half of a CCU2C with INJECT1 "NO" passes its carry in where its LUT4 output is 1 and
gives the generate term INIT[3:0] of A and B where it is 0 (the CCU2C model in
sim/models). With every input of the generator tied high its LUT4 reads INIT bit 15,
which is 0, and its generate term reads INIT bit 3, which is the constant carry.

Only chains whose carries between cells have no reader other than the next CIN are
moved, because after the move the carry out of a cell belongs to the half below it.

A chain whose top half is in use keeps its halves, and its bottom half is replaced by a
generator of the carry that it passes on. That carry depends on the bottom half's A and B
alone where its C and D are constants, so the generator's two-input term holds it, and
the bottom half's sum, where it has a reader, moves to a LUT4 of its own. Such a chain
loses the feed-in's two logic cells and gains at most one.

With --probe NAME the carry input of every chain that starts with a generator is
connected to a new net NAME without a driver instead of being left unconnected. A proof
of equivalence reads that net as a free variable, so it holds for any carry that the
slice before the chain passes on.
"""
import argparse
import collections
import json
import sys

HALF_PORTS = ("A", "B", "C", "D", "S")


def half(cell, index):
    connections = cell["connections"]
    parameters = cell["parameters"]
    content = {port: connections.get(f"{port}{index}") for port in HALF_PORTS}
    content["INIT"] = parameters.get(f"INIT{index}")
    content["INJECT"] = parameters.get(f"INJECT1_{index}")
    return content


def set_half(cell, index, content):
    for port in HALF_PORTS:
        cell["connections"][f"{port}{index}"] = content[port]
    cell["parameters"][f"INIT{index}"] = content["INIT"]
    cell["parameters"][f"INJECT1_{index}"] = content["INJECT"]


def generator(carry, output):
    # LUT4 0 on every input; generate term 1 at A = B = 1 for a carry of one
    return {
        "A": ["1"], "B": ["1"], "C": ["1"], "D": ["1"], "S": output,
        "INIT": "0000000000001000" if carry == "1" else "0000000000000000",
        "INJECT": "NO",
    }


def unread(bits, readers):
    return bits is None or all(not isinstance(bit, int) or readers[bit] == 0 for bit in bits)


def bit_value(bit, free):
    # the value of a half's input: the free variable where it is a net, else its constant
    return free if isinstance(bit, int) else int(bit)


def first_half_tables(content, carry):
    """Sum over A, B, C and D, and carry out over A and B, of a bottom half whose carry in
    is the constant carry and whose C and D are constants."""
    init = int(content["INIT"], 2)
    inject = content["INJECT"] == "YES"
    carry_in = 0 if inject else int(carry)
    total = 0
    for index in range(16):
        propagate = (init >> index) & 1
        total |= (propagate ^ carry_in) << index
    carry_out = 0
    for a in (0, 1):
        for b in (0, 1):
            a_value = bit_value(content["A"][0], a)
            b_value = bit_value(content["B"][0], b)
            c_value = int(content["C"][0])
            d_value = int(content["D"][0])
            propagate = (init >> (a_value | b_value << 1 | c_value << 2 | d_value << 3)) & 1
            generate = 0 if inject else (init >> (a_value | b_value << 1)) & 1
            carry_out |= (int(carry) if propagate else generate) << (a | b << 1)
    return total, carry_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--probe", help="net without a driver on the carry input of the changed chains")
    parser.add_argument("--plant", action="store_true",
                        help="a planted fault: the first generator passes the carry of the slice before it")
    args = parser.parse_args()

    design = json.loads(open(args.netlist).read())
    module = design.get("modules", {}).get(args.top)
    if module is None:
        sys.exit(f"carry_inputs.py: no module {args.top} in {args.netlist}")
    cells = module["cells"]
    netnames = module.setdefault("netnames", {})

    readers = collections.Counter()
    largest = 1
    for cell in cells.values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"carry_inputs.py: cell of type {cell['type']} without port directions")
        for port, bits in cell["connections"].items():
            largest = max([largest] + [bit for bit in bits if isinstance(bit, int)])
            if directions.get(port) != "output":
                readers.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        largest = max([largest] + [bit for bit in port["bits"] if isinstance(bit, int)])
        if port["direction"] != "input":
            readers.update(bit for bit in port["bits"] if isinstance(bit, int))
    for net in netnames.values():
        largest = max([largest] + [bit for bit in net["bits"] if isinstance(bit, int)])

    def new_net(name):
        nonlocal largest
        largest += 1
        if name in netnames:
            sys.exit(f"carry_inputs.py: net {name} exists")
        netnames[name] = {"hide_name": 1 if name.startswith("$") else 0, "bits": [largest],
                          "attributes": {"src": "flow/carry_inputs.py"}}
        return [largest]

    carries = [(name, cell) for name, cell in cells.items() if cell["type"] == "CCU2C"]
    if not carries:
        sys.exit("carry_inputs.py: no CCU2C cell in the netlist")
    next_of = {}
    for _, cell in carries:
        for port in ("CIN", "COUT", "S0", "S1", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"):
            bits = cell["connections"].get(port)
            if bits is None or len(bits) != 1:
                sys.exit(f"carry_inputs.py: CCU2C without a single {port} bit")
        for index in (0, 1):
            content = half(cell, index)
            if content["INIT"] is None or len(content["INIT"]) != 16 or content["INJECT"] not in ("YES", "NO"):
                sys.exit("carry_inputs.py: CCU2C without a 16-bit INIT or INJECT1 of a half")
        carry_in = cell["connections"]["CIN"][0]
        if isinstance(carry_in, int):
            if carry_in in next_of:
                sys.exit("carry_inputs.py: two CCU2C read one carry")
            next_of[carry_in] = cell

    probe = None
    if args.probe:
        if args.probe in module["ports"]:
            sys.exit(f"carry_inputs.py: port {args.probe} exists")
        probe = new_net(args.probe)

    heads = [(name, cell) for name, cell in carries if cell["connections"]["CIN"][0] in ("0", "1")]
    renamed = set()
    moved = 0
    replaced = 0
    sums = 0
    kept = collections.Counter()
    for name, head in heads:
        carry = head["connections"]["CIN"][0]
        chain = [head]
        branched = False
        while True:
            carry_out = chain[-1]["connections"]["COUT"][0]
            if not isinstance(carry_out, int) or carry_out not in next_of:
                break
            if readers[carry_out] != 1:
                branched = True
            chain.append(next_of[carry_out])
        last = chain[-1]
        if not branched and unread(last["connections"]["COUT"], readers) \
                and unread(last["connections"]["S1"], readers):
            halves = [half(cell, index) for cell in chain for index in (0, 1)]
            # the carries between the cells now follow other bits, and the dropped top half's
            # sum loses its driver, so their names are hidden
            renamed.update(bit for cell in chain for bit in cell["connections"]["COUT"] if isinstance(bit, int))
            renamed.update(bit for bit in halves[-1]["S"] if isinstance(bit, int))
            shifted = [generator(carry, new_net(f"${name}$generator"))] + halves[:-1]
            for position, content in enumerate(shifted):
                set_half(chain[position // 2], position % 2, content)
            moved += 1
        else:
            bottom = half(head, 0)
            if isinstance(bottom["C"][0], int) or isinstance(bottom["D"][0], int) \
                    or bottom["C"][0] not in ("0", "1") or bottom["D"][0] not in ("0", "1") \
                    or bottom["A"][0] in ("x", "z") or bottom["B"][0] in ("x", "z"):
                kept["a bottom half that reads C or D"] += 1
                continue
            total, carry_out = first_half_tables(bottom, carry)
            output = bottom["S"]
            if not unread(output, readers):
                cells[f"{name}$sum0"] = {
                    "hide_name": 1,
                    "type": "LUT4",
                    "parameters": {"INIT": format(total, "016b")},
                    "attributes": {"src": "flow/carry_inputs.py"},
                    "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                    "connections": {"A": bottom["A"], "B": bottom["B"], "C": bottom["C"], "D": bottom["D"],
                                    "Z": output},
                }
                output = new_net(f"${name}$sum0_free")
                sums += 1
            set_half(head, 0, {
                "A": bottom["A"], "B": bottom["B"], "C": ["1"], "D": ["1"], "S": output,
                "INIT": format(carry_out, "016b"), "INJECT": "NO",
            })
            replaced += 1
        head["connections"]["CIN"] = probe if probe else ["x"]
        if args.plant and moved + replaced == 1:
            initial = head["parameters"]["INIT0"]
            head["parameters"]["INIT0"] = "1" + initial[1:]

    for net in [net for net, entry in netnames.items() if renamed.intersection(entry["bits"])]:
        entry = netnames.pop(net)
        entry["hide_name"] = 1
        netnames[f"$carry_inputs${net}"] = entry

    if moved + replaced == 0 and args.plant:
        sys.exit("carry_inputs.py: no generator to plant a fault in")
    with open(args.output, "w") as file:
        json.dump(design, file)
    reasons = ", ".join(f"{count} with {reason}" for reason, count in sorted(kept.items()))
    print(f"carry_inputs.py: {moved + replaced} of {len(heads)} chains with a constant carry input "
          f"start with a carry generator, {moved} of them moved up by one half and {replaced} with "
          f"their bottom half replaced ({sums} sums moved to a LUT4); kept: {reasons or 'none'}")


if __name__ == "__main__":
    main()
