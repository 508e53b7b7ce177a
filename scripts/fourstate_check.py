#!/usr/bin/env python3
"""Fail when a top-level output or a handshake signal is unknown in a four-state dump.

The dump covers the window after reset that the testbench chose. Output ports must be 0
or 1 throughout. Inout ports may float (z) but never be x. Every signal below the design
scope whose name has a valid, ready, request or acknowledge word must be 0 or 1, unless a
data field list names it with the reason why it carries data and not a handshake. The
signals of a control list, such as the drive of an inout port, must be 0 or 1 as well.
"""
import argparse
import re
import sys
from pathlib import Path

HANDSHAKE = re.compile(r"(?:^|_)(valid|ready|request|acknowledge|req|ack)(?:_|$|\[)")


def port_directions(source):
    text = Path(source).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+\w+\s*(?:import[^;]*;\s*)?(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"fourstate_check: no port list found in {source}")
    ports = {}
    direction = None
    for item in header.group(1).split(","):
        words = re.sub(r"\[[^\]]*\]", " ", item).split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction is None:
            sys.exit(f"fourstate_check: cannot read the direction of '{item.strip()}' in {source}")
        ports[words[-1]] = direction
    return ports


def named_lines(path):
    """Return {name below the scope: reason} from lines of a name and its reason."""
    fields = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words:
            continue
        if len(words) < 2:
            sys.exit(f"fourstate_check: {path}:{number} gives no reason for {words[0]}")
        fields[words[0]] = words[1].strip()
    return fields


def read_vcd(path, scope_prefix):
    """Return the variables under the scope and the first x and first z of each."""
    names = {}
    scopes = []
    handle = open(path, errors="replace")
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            code, reference = words[3], words[4]
            full = ".".join(scopes + [reference])
            if full == scope_prefix or full.startswith(scope_prefix + "."):
                names.setdefault(code, []).append(full)
        elif words[0] == "$enddefinitions":
            break
    else:
        sys.exit(f"fourstate_check: {path} has no end of definitions")

    first_x = {}
    first_z = {}
    time = None
    end_time = None
    for line in handle:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            time = int(line[1:])
            end_time = time
            continue
        if line[0] in "bBrR":
            value, code = line[1:].split()
        else:
            value, code = line[0], line[1:]
        if line[0] in "rR" or code not in names:
            continue
        value = value.lower()
        if "x" in value and code not in first_x:
            first_x[code] = (time, value)
        if "z" in value and code not in first_z:
            first_z[code] = (time, value)
    handle.close()
    if time is None:
        sys.exit(f"fourstate_check: {path} holds no values")
    return names, first_x, first_z, end_time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--top", required=True, help="source of the top-level module")
    parser.add_argument("--scope", required=True, help="hierarchical name of the design in the dump")
    parser.add_argument("--report", required=True)
    parser.add_argument("--data-fields", help="signals with a handshake word in their name that carry data")
    parser.add_argument("--controls", help="further signals that must be known, each with its function")
    args = parser.parse_args()

    if not Path(args.vcd).is_file():
        sys.exit(f"fourstate_check: {args.vcd} missing")
    for listing in (args.data_fields, args.controls):
        if listing and not Path(listing).is_file():
            sys.exit(f"fourstate_check: {listing} missing")
    fields = named_lines(args.data_fields) if args.data_fields else {}
    controls = named_lines(args.controls) if args.controls else {}
    ports = port_directions(args.top)
    names, first_x, first_z, end_time = read_vcd(args.vcd, args.scope)

    def unknown(code, floating_allowed):
        hits = [first_x.get(code)] + ([] if floating_allowed else [first_z.get(code)])
        hits = [hit for hit in hits if hit]
        return min(hits) if hits else None

    by_name = {}
    for code, full_names in names.items():
        for full in full_names:
            by_name[full] = code

    failures = []
    lines = []

    # top-level ports
    port_rows = []
    for port, direction in ports.items():
        if direction == "input":
            continue
        full = f"{args.scope}.{port}"
        if full not in by_name:
            failures.append(f"port {port}: not in the dump")
            port_rows.append((port, direction, "missing"))
            continue
        hit = unknown(by_name[full], direction == "inout")
        status = "ok"
        if hit:
            status = f"unknown at {hit[0]} ({hit[1]})"
            failures.append(f"port {port}: {status}")
        elif by_name[full] in first_z:
            status = "ok, z while released"
        port_rows.append((port, direction, status))

    # handshake signals below the design scope
    handshake = sorted(full for full in by_name
                       if full.count(".") > args.scope.count(".") + 1
                       and HANDSHAKE.search(full.rsplit(".", 1)[1]))
    # a listed data field that no longer matches is an error, so the list cannot go stale
    field_rows = []
    for name, reason in fields.items():
        full = f"{args.scope}.{name}"
        if full not in handshake:
            failures.append(f"data field {name}: not a handshake name in the dump")
            continue
        handshake.remove(full)
        hit = unknown(by_name[full], False)
        field_rows.append((full, f"unknown at {hit[0]}" if hit else "known", reason))

    # listed control signals
    control_rows = []
    for name, function in controls.items():
        full = f"{args.scope}.{name}"
        if full not in by_name:
            failures.append(f"control {name}: not in the dump")
            control_rows.append((full, "missing", function))
            continue
        hit = unknown(by_name[full], False)
        status = "known"
        if hit:
            status = f"unknown at {hit[0]} ({hit[1]})"
            failures.append(f"control {name}: {status}")
        control_rows.append((full, status, function))

    handshake_bad = []
    for full in handshake:
        hit = unknown(by_name[full], False)
        if hit:
            handshake_bad.append((full, hit))
            failures.append(f"signal {full}: unknown at {hit[0]} ({hit[1]})")
    if not handshake:
        failures.append("no handshake signal matched, so the dump cannot be checked")

    lines.append(f"dump {args.vcd}, last time stamp {end_time}")
    lines.append("")
    lines.append(f"{'port':<16} {'direction':<10} status")
    for port, direction, status in port_rows:
        lines.append(f"{port:<16} {direction:<10} {status}")
    lines.append("")
    lines.append(f"control signals checked: {len(control_rows)}")
    for full, status, function in control_rows:
        lines.append(f"  {full} {status}, {function}")
    lines.append("")
    lines.append(f"handshake signals checked: {len(handshake)}, unknown: {len(handshake_bad)}")
    for full, (time, value) in handshake_bad:
        lines.append(f"  {full} unknown at {time} ({value})")
    lines.append("")
    lines.append(f"data fields not checked: {len(field_rows)}")
    for full, status, reason in field_rows:
        lines.append(f"  {full} {status}, {reason}")
    lines.append("")
    for full in handshake:
        lines.append(f"checked {full}")
    lines.append("")
    lines.append(f"result: {'FAIL' if failures else 'PASS'}, {len(failures)} unknown or missing")
    Path(args.report).write_text("\n".join(lines) + "\n")

    for failure in failures[:40]:
        print(f"fourstate_check: {failure}")
    print(f"fourstate_check: {len(port_rows)} output ports, {len(control_rows)} control signals, "
          f"{len(handshake)} handshake signals, {len(field_rows)} data fields not checked, "
          f"{len(failures)} failures, report {args.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
