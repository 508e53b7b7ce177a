#!/usr/bin/env python3
"""Write SystemVerilog black-box stubs of the ECP5 primitives for read_slang.

read_slang cannot see the parameters of the primitives that yosys keeps in its own
library, so the stubs are made at build time from the installed library and written
into the build folder. Nothing of the library is kept in the repository.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

PRIMITIVES = [
    "DP16KD", "MULT18X18D", "IDDRX2F", "ODDRX2F", "IDDRX1F", "ODDRX1F", "DELAYF",
    "DELAYG", "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "DCSC", "DCCA", "OSCG",
]


def library_folder():
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    return Path(datdir) / "lattice"


def modules(text):
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        yield match.group(1), match.group(2)


def stub(name, body):
    body = re.sub(r"//[^\n]*", "", body)
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    body = re.sub(r"`ifdef.*?`endif", "", body, flags=re.S)
    parameters = re.findall(r"parameter\s+(?:\[[^\]]*\]\s*)?(?:integer\s+|real\s+)?(\w+)\s*=\s*([^;,\n]+)[;,]", body)
    ports = []
    keyword = re.compile(r"\b(input|output|inout)\b")
    marks = list(keyword.finditer(body))
    for index, mark in enumerate(marks):
        end = marks[index + 1].start() if index + 1 < len(marks) else len(body)
        segment = re.split(r"[;)]", body[mark.end():end])[0]
        segment = re.sub(r"\b(wire|reg)\b", "", segment)
        width_match = re.match(r"\s*(\[[^\]]*\])", segment)
        width = width_match.group(1) if width_match else ""
        if width_match:
            segment = segment[width_match.end():]
        for port in re.split(r"[\s,]+", segment.strip()):
            if port and re.fullmatch(r"\w+", port) and port not in [p[2] for p in ports]:
                ports.append((mark.group(1), width, port))
    if not ports:
        sys.exit(f"gen_blackbox: no ports parsed for {name}")
    lines = ["(* blackbox *)"]
    if parameters:
        params = ",\n".join(f"  parameter {pname} = {value.strip()}" for pname, value in parameters)
        lines.append(f"module {name} #(\n{params}\n) (")
    else:
        lines.append(f"module {name} (")
    lines.append(",\n".join(f"  {d} wire {w + ' ' if w else ''}{p}" for d, w, p in ports))
    lines.append(");")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()
    folder = library_folder()
    found = {}
    for source in ("cells_bb_ecp5.v", "cells_sim_ecp5.v"):
        path = folder / source
        if not path.exists():
            sys.exit(f"gen_blackbox: {path} missing")
        for name, body in modules(path.read_text()):
            if name in PRIMITIVES and name not in found:
                found[name] = stub(name, body)
    missing = [name for name in PRIMITIVES if name not in found]
    if missing:
        sys.exit(f"gen_blackbox: not found in the yosys library: {' '.join(missing)}")
    Path(args.output).write_text("\n\n".join(found[name] for name in PRIMITIVES) + "\n")


if __name__ == "__main__":
    main()
