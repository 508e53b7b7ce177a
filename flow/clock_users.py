# nextpnr-ecp5 --post-route script: clock pins on every net, registers apart from clock
# tree and I/O gearbox pins, so that a clock with no timing figure can be told apart from a
# clock that is not in the netlist or that clocks no register of the fabric
import os
from collections import Counter

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CLKI", "SCLK", "ECLK", "CLKW", "CLKR"}

# pins that clock no register: PLL and buffer inputs, the edge clock of the DDR gearboxes,
# whose transfer to the slow clock the hardware makes, and forwarded clock outputs
TREE_PINS = {"CLKI"}
GEARBOX_PINS = {"ECLK"}

CONSTANT_NETS = {"$PACKER_VCC_NET", "$PACKER_GND_NET"}


def forwards_clock(cell):
    # an output DDR register whose data inputs are all constant drives a clock pin and
    # has no timed path
    if str(cell.type) not in ("IOLOGIC", "SIOLOGIC"):
        return False
    data = 0
    for port_name, port in cell.ports:
        if str(port_name).startswith("TXDATA"):
            data += 1
            if port.net is not None and str(port.net.name) not in CONSTANT_NETS:
                return False
    return data > 0


registers = Counter()
others = Counter()
for name, cell in ctx.cells:
    forwarded = forwards_clock(cell)
    for port_name, port in cell.ports:
        pin = str(port_name)
        if port.net is None or pin not in CLOCK_PINS:
            continue
        if pin in TREE_PINS or pin in GEARBOX_PINS or forwarded:
            others[port.net.name] += 1
        else:
            registers[port.net.name] += 1

path = os.environ.get("CLOCK_USERS", "clock_users.txt")
with open(path, "w") as out:
    for name in sorted(set(registers) | set(others)):
        out.write(f"{registers[name]} {others[name]} {name}\n")
print(f"clock_users: {len(set(registers) | set(others))} nets with clock pins written to {path}")
