#!/usr/bin/env python3
"""Copy the RTL into a folder and plant one known fault in the copy.

The fault must match exactly once, so that a change of the source shows up as an error
here instead of as a copy that is silently left intact.
"""
import argparse
import shutil
import sys
from pathlib import Path

# name: (file, [(text, replacement), ...], signal that the four-state check must report)
PLANTS = {
    "reset_less_acknowledge": (
        "core_registers.sv",
        [("      access_state <= ACCESS_IDLE;\n      core_acknowledge <= 1'b0;\n",
          "      access_state <= ACCESS_IDLE;\n")],
        "dut.registers.core_acknowledge",
    ),
    # the MDC divider and the MDIO drive without reset: the drive is loaded only on a step
    # of the divider, which never comes
    "reset_less_mdio_drive": (
        "mdio_master.sv",
        [("      phase <= '0;\n", ""), ("      drive <= 1'b0;\n", "")],
        "dut.phy_mdio_low",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plant", choices=sorted(PLANTS))
    parser.add_argument("source", nargs="?")
    parser.add_argument("destination", nargs="?")
    parser.add_argument("--signal", action="store_true", help="print the signal the check must name")
    args = parser.parse_args()

    name, replacements, signal = PLANTS[args.plant]
    if args.signal:
        print(signal)
        return
    if not args.source or not args.destination:
        parser.error("source and destination folders are needed to plant")

    source = Path(args.source)
    destination = Path(args.destination)
    if destination.exists():
        shutil.rmtree(destination)
    shutil.copytree(source, destination)
    target = destination / name
    if not target.is_file():
        sys.exit(f"signoff_plant: {target} missing")
    content = target.read_text()
    for text, replacement in replacements:
        count = content.count(text)
        if count != 1:
            sys.exit(f"signoff_plant: a text of {args.plant} occurs {count} times in {source / name}")
        content = content.replace(text, replacement)
    target.write_text(content)
    print(f"signoff_plant: {args.plant} planted in {target}")


if __name__ == "__main__":
    main()
