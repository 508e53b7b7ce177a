#!/usr/bin/env python3
"""Fail on a flip-flop or register array whose configuration value the RTL does not give, or gives other than its reset."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Flip-flops left out of the check, by hierarchical name (a regular expression matched
# against the whole name), each with its reason
EXCEPTIONS = {
    r"trigger\.receiver\[\d\]\.receiver\.pattern_checker\.position":
        "no reset; yosys takes the load of 1 at a comma for a set and builds it in logic",
    r"trigger\.receiver\[\d\]\.receiver\.deserializer\.eye_outcome":
        "no reset, starts without a result; yosys takes the load of a failed scan for a set",
    r"trigger\.receiver\[\d\]\.receiver\.eye_pending":
        "no reset, the handshake starts idle; yosys takes the load at a scan end for a set",
}

ASYNC = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
STORAGE = re.compile(r"^\$(_?)(s?dff|adff|aldff|dffsr|dlatch)")


def yosys(arguments, sources, folder):
    proc_json = folder / "proc.json"
    dff_json = folder / "dff.json"
    for path in (proc_json, dff_json):
        path.unlink(missing_ok=True)
    files = " ".join(sources)
    script = (f"read_slang --top {arguments.top} {files}; hierarchy -check -top {arguments.top}; proc; opt_clean; "
              f"write_json {proc_json}; opt_expr; opt_clean; opt_dff; opt_clean; write_json {dff_json}")
    log = folder / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True,
                            timeout=arguments.timeout)
    if result.returncode != 0 or not proc_json.is_file() or not dff_json.is_file():
        sys.stderr.write(result.stderr[-3000:])
        sys.exit(f"init_check: yosys failed, see {log}")
    return json.loads(proc_json.read_text()), json.loads(dff_json.read_text())


def bit_values(module):
    """Initial value of every net bit that has one, as '0', '1' or 'x'."""
    values = {}
    for net in module["netnames"].values():
        init = net.get("attributes", {}).get("init")
        if init is None:
            continue
        if isinstance(init, int):
            init = format(init, "b")
        bits = net["bits"]
        init = init.rjust(len(bits), "0")[-len(bits):]
        for bit, value in zip(bits, reversed(init)):
            if isinstance(bit, int):
                values[bit] = value
    return values


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int) and name.count(".") >= names.get(bit, "").count("."):
                names[bit] = name
    return names


def register_name(cell_name, cell, names):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    return names.get(cell["connections"]["Q"][0], cell_name)


def source(cell):
    return cell.get("attributes", {}).get("src", "?").split("|")[0]


def storage_cells(module):
    for name, cell in module["cells"].items():
        if STORAGE.match(cell["type"]):
            yield name, cell


def excepted(name):
    return next((reason for pattern, reason in EXCEPTIONS.items() if re.fullmatch(pattern, name)), None)


def missing_values(design):
    """Flip-flops without an asynchronous reset that have a bit without an initial value."""
    found = []
    count = 0
    for module in design["modules"].values():
        if module.get("attributes", {}).get("blackbox"):
            continue
        values = bit_values(module)
        names = bit_names(module)
        for cell_name, cell in storage_cells(module):
            count += 1
            if cell["type"] in ASYNC:
                continue
            bits = cell["connections"]["Q"]
            missing = sum(1 for bit in bits if values.get(bit, "x") == "x")
            if missing:
                found.append((register_name(cell_name, cell, names), cell["type"], missing, len(bits), source(cell)))
    return found, count


def expected_bits(cell):
    """The value of the set or reset of each bit, MSB first, or None where there is none."""
    parameters = cell["parameters"]
    width = len(cell["connections"]["Q"])
    if "SRST_VALUE" in parameters:
        return parameters["SRST_VALUE"][-width:].rjust(width, "0")
    if "ARST_VALUE" in parameters:
        return parameters["ARST_VALUE"][-width:].rjust(width, "0")
    if cell["type"].startswith("$aldff"):
        load = cell["connections"]["AD"]
        if all(isinstance(bit, str) for bit in load):
            return "".join(reversed(load))
        return None
    return None


def wrong_values(design):
    """Flip-flops whose initial value differs from their reset value."""
    found = []
    for module in design["modules"].values():
        if module.get("attributes", {}).get("blackbox"):
            continue
        values = bit_values(module)
        names = bit_names(module)
        for cell_name, cell in storage_cells(module):
            expected = expected_bits(cell)
            if expected is None:
                continue
            bits = cell["connections"]["Q"]
            given = "".join(values.get(bit, "x") for bit in reversed(bits))
            if any(g != "x" and g != e for g, e in zip(given, expected)):
                found.append((register_name(cell_name, cell, names), cell["type"], given, expected, source(cell)))
    return found


def register_arrays(log, top):
    """Arrays that synthesis maps to flip-flops, from its memory_libmap lines."""
    pattern = re.compile(r"using FF mapping for memory " + re.escape(top) + r"\.(\S+)")
    return sorted({match.group(1) for match in pattern.finditer(log.read_text(errors="replace"))})


def constant(bits):
    return int("".join(reversed(bits)), 2) if all(bit in ("0", "1") for bit in bits) else None


def arrays_without_values(design, top, names):
    """Words of the named arrays that have no initial value, per array."""
    module = design["modules"][top]
    covered = {}
    written = {cell["parameters"]["MEMID"].lstrip("\\") for cell in module["cells"].values()
               if cell["type"] == "$memwr_v2"}
    for cell in module["cells"].values():
        if cell["type"] != "$meminit_v2":
            continue
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        width = int(cell["parameters"]["WIDTH"], 2)
        address = constant(cell["connections"]["ADDR"])
        data = cell["connections"]["DATA"]
        enable = cell["connections"]["EN"]
        if address is None:
            continue
        for word in range(len(data) // width):
            bits = data[word * width:(word + 1) * width]
            if all(bit in ("0", "1") for bit in bits) and all(bit == "1" for bit in enable[:width]):
                covered.setdefault(memory, set()).add(address + word)
    found = []
    for name in names:
        # a table that is only read (a case statement made a ROM) is a constant
        if name not in written:
            continue
        memory = module.get("memories", {}).get(name)
        if memory is None:
            found.append((name, None, None))
            continue
        words = range(memory["start_offset"], memory["start_offset"] + memory["size"])
        missing = [word for word in words if word not in covered.get(name, set())]
        if missing:
            found.append((name, len(missing), memory["size"]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="SystemVerilog sources, packages first")
    parser.add_argument("--top", default="rich_tile")
    parser.add_argument("--synth-log", help="log of the synthesis, for the arrays it maps to flip-flops")
    parser.add_argument("--out", default="build/init_check", help="folder for the netlists and the log")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    for path in arguments.sources:
        if not Path(path).is_file():
            sys.exit(f"init_check: {path} missing")
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    after_proc, after_dff = yosys(arguments, arguments.sources, folder)

    missing, count = missing_values(after_proc)
    if count == 0:
        sys.exit("init_check: no flip-flop found, the design was not read")
    failures = 0
    missing_excused = 0
    for name, kind, bits, width, where in sorted(missing):
        reason = excepted(name)
        if reason:
            missing_excused += 1
            print(f"excepted {name} ({where}): {reason}")
            continue
        failures += 1
        print(f"FAIL {name}: {bits} of {width} bits without an initial value ({kind}, {where})")
    excused = missing_excused
    wrong = []
    for entry in wrong_values(after_dff):
        if excepted(entry[0]):
            excused += 1
        else:
            wrong.append(entry)
    for name, kind, given, expected, where in sorted(wrong):
        failures += 1
        print(f"FAIL {name}: initial value {given}, its set or reset gives {expected} ({kind}, {where})")

    arrays = []
    if arguments.synth_log:
        log = Path(arguments.synth_log)
        text = log.read_text(errors="replace") if log.is_file() else ""
        if "End of script" not in text or "Executing MEMORY_LIBMAP pass" not in text:
            sys.exit(f"init_check: {log} missing, incomplete or without the memory mapping")
        arrays = register_arrays(log, arguments.top)
        for name, words, size in arrays_without_values(after_proc, arguments.top, arrays):
            failures += 1
            if words is None:
                print(f"FAIL {name}: mapped to flip-flops by synthesis but not found in the design")
            else:
                print(f"FAIL {name}: {words} of {size} words without an initial value (array mapped to flip-flops)")

    print(f"init_check: {count} flip-flops, {len(missing) - missing_excused} without an initial value, "
          f"{len(wrong)} with a value other than their reset value, {excused} excepted, "
          f"{len(arrays)} arrays mapped to flip-flops")
    if failures:
        sys.exit(f"init_check: {failures} failures")


if __name__ == "__main__":
    main()
