#!/usr/bin/env python3
"""Planted faults: draw them into a table, then show that the checks catch each one.

`draw` picks source lines with a fixed seed and gives each one a fault from the fixed
operator list below, appending rows to the table. Rows are never removed by a later
draw. `run` copies the checkout for each row, plants the fault on the line whose text
matches the row, runs the row's check and fails unless the check fails.
"""
import argparse
import concurrent.futures
import csv
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.tsv"
FIELDS = ["id", "file", "line", "operator", "planted", "check", "note"]

# operators: name, pattern, replacement
OPERATORS = [
    ("equality", r"==", "!="),
    ("inequality", r"!=", "=="),
    ("less", r"(?<![<=])<(?![<=])", "<="),
    ("greater", r"(?<![>=-])>(?![>=])", ">="),
    ("and_or", r"&&", "||"),
    ("or_and", r"\|\|", "&&"),
    ("plus_minus", r"(?<![+])\+(?![+:])", "-"),
    ("constant_plus_one", r"\b(\d+)'d(\d+)\b", None),
    ("invert_bit", r"\b1'b([01])\b", None),
    ("frequency_tenth", r"FREQUENCY (NET|PORT) \"([^\"]+)\" ([0-9.]+) MHz", None),
    ("speed_grade", r"--speed 7", "--speed 8"),
    ("package", r"--package CABGA554", "--package CABGA381"),
]

# A row names the cheapest check that catches its fault. unit:NAME is a unit testbench of
# sim/units.mk, test:NAME a top-level test of sim/sim.mk, and rtl is the name the first rows
# use for tile.
CHECKS = {
    "tile": "make -s lint && make -s -f sim/sim.mk BUILD=build smoke",
    "rtl": "make -s lint && make -s -f sim/sim.mk BUILD=build smoke",
    "constraints": "make -s check",
    "flow": "make -s check",
}


def check_command(check):
    if check.startswith("unit:"):
        return f"make -s -f sim/units.mk BUILD=build {check[5:]}"
    if check.startswith("test:"):
        # the run records its exit code in the file and always ends well itself
        result = f"build/sim/results/{check[5:]}"
        return (f"make -s lint && make -s -f sim/sim.mk BUILD=build {result}.exit"
                f" && {{ grep -qx 0 {result}.exit || {{ grep -m 8 FAIL {result}.log; false; }}; }}")
    if check not in CHECKS:
        sys.exit(f"faults: unknown check {check}")
    return CHECKS[check]


def operator_applies(name, text):
    for op_name, pattern, _ in OPERATORS:
        if op_name == name:
            return re.search(pattern, text) is not None
    return False


def plant(name, text):
    for op_name, pattern, replacement in OPERATORS:
        if op_name != name:
            continue
        if op_name == "constant_plus_one":
            return re.sub(pattern, lambda m: f"{m.group(1)}'d{int(m.group(2)) + 1}", text, count=1)
        if op_name == "invert_bit":
            return re.sub(pattern, lambda m: f"1'b{1 - int(m.group(1))}", text, count=1)
        if op_name == "frequency_tenth":
            return re.sub(pattern, lambda m: f'FREQUENCY {m.group(1)} "{m.group(2)}" '
                          f'{float(m.group(3)) / 10:g} MHz', text, count=1)
        return re.sub(pattern, replacement, text, count=1)
    raise SystemExit(f"faults: unknown operator {name}")


def changed_lines(path, revision):
    """Text of the lines of path that were added or rewritten since revision."""
    result = subprocess.run(["git", "diff", "-U0", revision, "--", path], cwd=ROOT, capture_output=True,
                            text=True, check=True)
    return {line[1:].strip() for line in result.stdout.splitlines()
            if line.startswith("+") and not line.startswith("+++")}


def candidates(files, kinds, revision=None):
    rows = []
    for path in files:
        kind = kinds(path)
        changed = changed_lines(path, revision) if revision else None
        for number, text in enumerate((ROOT / path).read_text().splitlines(), 1):
            stripped = text.strip()
            if changed is not None and stripped not in changed:
                continue
            if not stripped or stripped.startswith(("//", "#", "module", "import", "localparam",
                                                     "parameter", "input", "output", "logic")):
                continue
            for op_name, _, _ in OPERATORS:
                if operator_applies(op_name, text):
                    rows.append((path, stripped, op_name, kind))
    return rows


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    rtl = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").glob("*.sv")
                 if p.name in args.rtl_files.split(","))
    flow = ["constraints/clocks.lpf", "Makefile"]
    kind = lambda path: "tile" if path.startswith("rtl/") else (
        "constraints" if path.startswith("constraints/") else "flow")
    pool_rtl = candidates(rtl, kind, args.changed_since)
    pool_flow = [c for c in candidates(flow, kind)
                 if c[2] in ("frequency_tenth", "speed_grade", "package")]
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    for pool, count in ((pool_rtl, args.rtl), (pool_flow, args.flow)):
        pool = [c for c in pool if c[:3] not in taken]
        for path, line, op_name, kind_name in rng.sample(pool, min(count, len(pool))):
            if kind_name == "tile" and args.check:
                kind_name = args.check
            rows.append({"id": f"F{len(rows) + 1:02d}", "file": path, "line": line,
                         "operator": op_name, "planted": plant(op_name, line),
                         "check": kind_name, "note": ""})
            taken.add((path, line, op_name))
    write_table(rows)
    print(f"{len(rows)} faults in {TABLE.relative_to(ROOT)}")


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True)
    return [f for f in result.stdout.decode().split("\0") if f]


def retired(row):
    """A row whose logic was deleted stays listed; its line must really be gone."""
    if not row["note"].startswith("deleted"):
        return False
    text = (ROOT / row["file"]).read_text()
    if row["line"] in text:
        sys.exit(f"faults: {row['id']} is noted as deleted but its line is still in {row['file']}")
    return True


def check_table(rows):
    if len([r for r in rows if not r["note"].startswith("equivalent") and not retired(r)]) < 3:
        sys.exit("faults: fewer than three faults to run in the table")
    if not any(r["check"] in ("constraints", "flow") for r in rows):
        sys.exit("faults: no fault in constraints or flow settings")
    for row in rows:
        check_command(row["check"])


def run_one(row, build, timeout, keep):
    """Plant one fault in a copy of the checkout and return (caught, message)."""
    work = build / row["id"]
    shutil.rmtree(work, ignore_errors=True)
    for name in tracked_files():
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (ROOT / name).is_file():
            shutil.copy2(ROOT / name, target)
    (work / "build").mkdir()
    path = work / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, text in enumerate(lines) if text.strip() == row["line"]]
    if not hits:
        return False, f"{row['id']} MISSING: line not found in {row['file']}: {row['line']}"
    index = hits[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    planted = indent + row["planted"] + "\n"
    if planted == lines[index]:
        return False, f"{row['id']} NOT PLANTED: operator leaves the line unchanged"
    lines[index] = planted
    path.write_text("".join(lines))
    command = check_command(row["check"])
    start = time.time()
    try:
        result = subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"{row['id']} TIMED OUT after {timeout} s: {command}"
    seconds = time.time() - start
    (build / f"{row['id']}.log").write_text(result.stdout + result.stderr)
    if not keep:
        shutil.rmtree(work, ignore_errors=True)
    if result.returncode == 0:
        return False, f"{row['id']} MISSED ({seconds:.0f} s, {row['check']}): {row['file']}: {row['planted']}"
    return True, f"{row['id']} caught ({seconds:.0f} s, {row['check']}): {row['file']}: {row['operator']}"


def run(args):
    rows = read_table()
    check_table(rows)
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    selected = []
    for row in rows:
        if args.only and row["id"] not in args.only.split(","):
            continue
        if row["note"].startswith("equivalent"):
            print(f"{row['id']} equivalent, listed and not run: {row['note']}")
            continue
        if retired(row):
            print(f"{row['id']} logic deleted, listed and not run: {row['note']}")
            continue
        selected.append(row)
    unknown = set(args.only.split(",")) - {row["id"] for row in rows} if args.only else set()
    if unknown:
        sys.exit(f"faults: no fault {', '.join(sorted(unknown))} in the table")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_one(row, build, args.timeout, args.keep), selected))
    failures = 0
    for caught, message in results:
        print(message)
        failures += not caught
    if failures:
        sys.exit(f"faults: {failures} planted faults not caught")


def listed(args):
    for row in read_table():
        if not row["note"].startswith("equivalent") and not retired(row):
            print(row["id"])


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=3)
    draw_parser.add_argument("--flow", type=int, default=2)
    draw_parser.add_argument("--rtl-files", required=True)
    draw_parser.add_argument("--changed-since", help="draw only RTL lines added or rewritten since this revision")
    draw_parser.add_argument("--check", default="", help="check of the drawn RTL rows, tile when not given")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", required=True)
    run_parser.add_argument("--only", default="")
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=1)
    sub.add_parser("list", help="faults that run takes, one per line")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command == "list":
        listed(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
