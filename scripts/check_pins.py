#!/usr/bin/env python3
import argparse
import ast
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

IO_VCCIO = {
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
}
SIDE_BANKS = {"left": {6, 7}, "right": {2, 3}, "top": {0, 1}, "bottom": {4, 8}}
KNOWN_SETTINGS = {"IO_TYPE", "DIFFRESISTOR", "PULLMODE", "SLEWRATE", "DRIVE", "TERMINATION", "HYSTERESIS",
                  "OPENDRAIN", "CLAMP"}
COMPLEMENT = {"A": "B", "C": "D"}


class Errors(list):
    def add(self, message):
        self.append(message)


# port list

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((msb, lsb))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def constants(path):
    values = {}
    folder = Path(path).parent
    for source in sorted(folder.glob("*_pkg.sv")) + [Path(path)]:
        text = strip_comments(source.read_text())
        for match in re.finditer(r"\b(?:localparam|parameter)\s+(?:int\s+(?:unsigned\s+)?|integer\s+)?(\w+)\s*=\s*(\d+)\s*[;,)]", text):
            values[match[1]] = int(match[2])
    return values


def evaluate(expression, values):
    tree = ast.parse(expression.strip(), mode="eval")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in values:
            return values[node.id]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.FloorDiv)):
            left, right = walk(node.left), walk(node.right)
            return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right,
                    ast.FloorDiv: left // right if right else 0}[type(node.op)]
        raise ValueError(f"cannot evaluate range expression '{expression.strip()}'")

    return walk(tree)


def ports_from_top(path, top):
    values = constants(path)
    text = strip_comments(Path(path).read_text())
    pattern = r"\bmodule\s+" + (re.escape(top) if top else r"(\w+)") + r"\b"
    match = re.search(pattern, text)
    if not match:
        raise ValueError(f"{path}: module {top or ''} not found")
    position = match.end()
    rest = text[position:].lstrip()
    position = len(text) - len(rest)
    if rest.startswith("#"):
        open_paren = text.index("(", position)
        position = balanced(text, open_paren) + 1
    open_paren = text.index("(", position)
    close_paren = balanced(text, open_paren)
    body = text[open_paren + 1:close_paren]
    ports = {}
    direction = None
    msb = lsb = None
    for item in body.split(","):
        item = item.strip()
        if not item:
            continue
        words = item.split()
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
            msb = lsb = None
        if direction is None:
            raise ValueError(f"{path}: port '{item}' has no direction (non-ANSI headers are not supported)")
        range_match = re.search(r"\[([^\]:]+):([^\]]+)\]", item)
        if range_match:
            msb, lsb = evaluate(range_match[1], values), evaluate(range_match[2], values)
        elif words[0] in ("input", "output", "inout"):
            msb = lsb = None
        name_match = re.search(r"(\w+)\s*$", item)
        if not name_match or name_match[1] in ("logic", "wire", "reg"):
            raise ValueError(f"{path}: cannot parse port '{item}'")
        for bit in expand(name_match[1], msb, lsb):
            ports[bit] = direction
    return ports


def ports_from_list(path):
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(\w+)(?:\[(\d+):(\d+)\])?", line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        msb = int(match[3]) if match[3] else None
        lsb = int(match[4]) if match[4] else None
        for bit in expand(match[2], msb, lsb):
            ports[bit] = match[1]
    return ports


# constraint file

def parse_lpf(path, errors):
    locates, iobufs, banks = {}, {}, {}
    text = Path(path).read_text()
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        for part in line.split(";"):
            part = part.strip()
            if part:
                statements.append((number, part))
        if not line.endswith(";"):
            errors.add(f"{path}:{number}: statement does not end with ';'")
    for number, statement in statements:
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', statement)
        if match:
            locates.setdefault(match[1], []).append((match[2], number))
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)', statement)
        if match:
            settings = dict(pair.split("=") for pair in match[2].split())
            iobufs.setdefault(match[1], []).append((settings, number))
            continue
        match = re.fullmatch(r"BANK\s+(\d+)\s+VCCIO\s+([\d.]+)\s+V", statement)
        if match:
            banks.setdefault(int(match[1]), []).append((match[2], number))
            continue
        errors.add(f"{path}:{number}: cannot parse '{statement}'")
    return locates, iobufs, banks


# plan tables in doc/pinout.rst

def list_table(path, name):
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        if re.fullmatch(r"\s*:name:\s*" + re.escape(name) + r"\s*", line):
            break
    else:
        raise ValueError(f"{path}: list-table '{name}' not found")
    rows, row = [], None
    for line in lines[index + 1:]:
        if not line.strip():
            if row is not None:
                continue
            continue
        if not line.startswith("   "):
            break
        match = re.match(r"\s*\* - (.*)$", line)
        if match:
            row = [match[1].strip()]
            rows.append(row)
            continue
        match = re.match(r"\s*- (.*)$", line)
        if match and row is not None:
            row.append(match[1].strip())
            continue
        if row is not None and line.startswith("       "):
            row[-1] += " " + line.strip()
            continue
        if line.strip().startswith(":"):
            continue
        break
    if len(rows) < 2:
        raise ValueError(f"{path}: list-table '{name}' is empty")
    width = len(rows[0])
    for row in rows:
        if len(row) != width:
            raise ValueError(f"{path}: list-table '{name}' row {row} has {len(row)} cells, expected {width}")
    return rows[0], rows[1:]


def literal(cell):
    return cell.replace("``", "").strip()


# database

def load_database(path):
    data = json.loads(Path(path).read_text())
    package = data["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    by_site = {}
    for ball, site in package.items():
        key = (site["row"], site["col"], site["pio"])
        entry = dict(metadata.get(key, {}))
        entry.update(ball=ball, row=site["row"], col=site["col"], pio=site["pio"])
        balls[ball] = entry
        by_site[key] = ball
    max_col = max(site["col"] for site in package.values())
    for entry in balls.values():
        if entry["col"] == 0:
            entry["side"] = "left"
        elif entry["col"] == max_col:
            entry["side"] = "right"
        elif entry["row"] == 0:
            entry["side"] = "top"
        else:
            entry["side"] = "bottom"
    return balls, by_site


def complement_ball(entry, by_site):
    pio = COMPLEMENT.get(entry["pio"])
    if pio is None:
        return None
    return by_site.get((entry["row"], entry["col"], pio))


# checks

def check(lpf, ports, plan, database, errors):
    balls, by_site = load_database(database)
    locates, iobufs, bank_lines = parse_lpf(lpf, errors)

    _, bank_rows = list_table(plan, "bank-plan")
    bank_plan = {}
    planned_bank = {}
    for bank, side, vccio, members in bank_rows:
        bank_plan[int(bank)] = (side, vccio)
        if int(bank) not in SIDE_BANKS.get(side, set()):
            errors.add(f"bank plan: bank {bank} is not on the {side} side")
        if members.strip() == "none":
            continue
        for member in members.split(","):
            match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", literal(member))
            if not match:
                raise ValueError(f"bank plan: cannot parse port '{member.strip()}'")
            msb = int(match[2]) if match[2] else None
            lsb = int(match[3]) if match[3] else None
            for bit in expand(match[1], msb, lsb):
                if bit in planned_bank:
                    errors.add(f"bank plan: {bit} is planned in banks {planned_bank[bit]} and {bank}")
                planned_bank[bit] = int(bank)
    _, clock_rows = list_table(plan, "clock-inputs")
    clock_plan = {literal(port): (ball, function) for port, ball, function, _ in clock_rows}
    _, pin_rows = list_table(plan, "pin-table")

    # bank lines against the plan
    for bank, entries in bank_lines.items():
        if len(entries) > 1:
            errors.add(f"bank {bank}: {len(entries)} BANK lines")
        if bank not in bank_plan:
            errors.add(f"bank {bank}: BANK line for a bank that is not in the bank plan")
        elif entries[0][0] != bank_plan[bank][1]:
            errors.add(f"bank {bank}: BANK line says {entries[0][0]} V, the bank plan says {bank_plan[bank][1]} V")
    for bank in bank_plan:
        if bank not in bank_lines:
            errors.add(f"bank {bank}: no BANK line")

    # one locate and one iobuf per port bit
    for name in sorted(set(locates) | set(iobufs)):
        if name not in ports:
            errors.add(f"{name}: constrained but not a port of the top level")
    used = {}
    placed = {}
    for name, direction in sorted(ports.items()):
        sites = locates.get(name, [])
        buffers = iobufs.get(name, [])
        if len(sites) != 1:
            errors.add(f"{name}: {len(sites)} LOCATE lines, expected 1")
        if len(buffers) != 1:
            errors.add(f"{name}: {len(buffers)} IOBUF lines, expected 1")
        if not sites or not buffers:
            continue
        ball, number = sites[0]
        settings, _ = buffers[0]
        for key in settings:
            if key not in KNOWN_SETTINGS:
                errors.add(f"{name}: unknown IOBUF setting {key}")
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            errors.add(f"{name}: IOBUF without IO_TYPE")
            continue
        entry = balls.get(ball)
        if entry is None:
            errors.add(f"{name}: ball {ball} is not a user I/O of the {PACKAGE} package")
            continue
        if "bank" not in entry:
            errors.add(f"{name}: ball {ball} has no bank in the database")
            continue
        placed[name] = (entry, io_type, settings, direction)
        for taken in [ball] + ([complement_ball(entry, by_site)] if io_type == "LVDS" else []):
            if taken is None:
                continue
            if taken in used:
                errors.add(f"{name}: ball {taken} is already used by {used[taken]}")
            else:
                used[taken] = name

    # bank, side and pair rules
    for name, (entry, io_type, settings, direction) in placed.items():
        bank = entry["bank"]
        if bank not in bank_plan:
            errors.add(f"{name}: ball {entry['ball']} is in bank {bank}, which the bank plan does not use")
            continue
        side, vccio = bank_plan[bank]
        if name not in planned_bank:
            errors.add(f"{name}: not in the bank plan")
        elif planned_bank[name] != bank:
            errors.add(f"{name}: ball {entry['ball']} is in bank {bank}, the bank plan puts it in bank {planned_bank[name]}")
        if entry["side"] != side:
            errors.add(f"{name}: ball {entry['ball']} is on the {entry['side']} side, bank {bank} is planned {side}")

        if io_type == "LVDS":
            if side not in ("left", "right"):
                errors.add(f"{name}: LVDS on the {side} side (bank {bank}), only left and right banks are planned")
            if vccio != "2.5":
                errors.add(f"{name}: LVDS in bank {bank} at {vccio} V, LVDS needs a 2.5 V bank")
            if direction == "output":
                if entry["pio"] != "A":
                    errors.add(f"{name}: LVDS output on PIO {entry['pio']} of ball {entry['ball']}, "
                               f"true LVDS drivers are on the A pin of A/B pairs only")
                if "DIFFRESISTOR" in settings:
                    errors.add(f"{name}: DIFFRESISTOR on an output")
            elif direction == "input":
                if entry["pio"] not in ("A", "C"):
                    errors.add(f"{name}: LVDS input on PIO {entry['pio']} of ball {entry['ball']}, "
                               f"an LVDS port must be placed on the true (A or C) pin of its pair")
                if settings.get("DIFFRESISTOR") != "100":
                    errors.add(f"{name}: LVDS input without DIFFRESISTOR=100")
            else:
                errors.add(f"{name}: LVDS on an inout port")
        elif io_type in IO_VCCIO:
            needed = IO_VCCIO[io_type]
            if needed != vccio:
                errors.add(f"{name}: {io_type} needs VCCIO {needed} V, bank {bank} is planned at {vccio} V")
            if "DIFFRESISTOR" in settings:
                errors.add(f"{name}: DIFFRESISTOR on a single-ended port")
        else:
            errors.add(f"{name}: IO_TYPE {io_type} is not used in this plan")

        if direction == "input" and ("DRIVE" in settings or "SLEWRATE" in settings):
            errors.add(f"{name}: DRIVE or SLEWRATE on an input")
        if "PULLMODE" in settings and settings["PULLMODE"] not in ("UP", "DOWN", "NONE", "KEEPER"):
            errors.add(f"{name}: PULLMODE={settings['PULLMODE']}")

    for name in sorted(set(planned_bank) - set(ports)):
        errors.add(f"bank plan: {name} is not a port of the top level")

    # clock inputs on their planned gpll or pclk pins
    for name, (ball, function) in clock_plan.items():
        if name not in ports:
            errors.add(f"{name}: clock input of the plan is not a port of the top level")
            continue
        if name not in placed:
            continue
        entry = placed[name][0]
        actual = entry.get("function", "")
        if entry["ball"] != ball:
            errors.add(f"{name}: on ball {entry['ball']}, the clock plan places it on {ball}")
        if actual != function:
            errors.add(f"{name}: ball {entry['ball']} has function '{actual or 'none'}', "
                       f"the clock plan needs {function}")
        if not re.fullmatch(r"(?:[UL][LR]C_GPLL\dT_IN|PCLKT\d_\d)", actual):
            errors.add(f"{name}: ball {entry['ball']} is not a true GPLL or PCLK clock input")

    # pin table against the constraint file and the database
    documented = set()
    for port, ball, bank, pair, io_type, function in pin_rows:
        port = literal(port)
        documented.add(port)
        if port not in placed:
            errors.add(f"pin table: {port} is not a placed port")
            continue
        entry, actual_type, _, _ = placed[port]
        if ball != entry["ball"]:
            errors.add(f"pin table: {port} on {ball}, the constraint file has {entry['ball']}")
        if bank != str(entry["bank"]):
            errors.add(f"pin table: {port} in bank {bank}, the database has bank {entry['bank']}")
        if io_type != actual_type:
            errors.add(f"pin table: {port} is {io_type}, the constraint file has {actual_type}")
        if actual_type == "LVDS" and entry["pio"] in COMPLEMENT:
            partner = complement_ball(entry, by_site)
            expected = f"{entry['pio']}{COMPLEMENT[entry['pio']]} ({entry['ball']}, {partner})"
        elif actual_type == "LVDS":
            expected = f"complement pin {entry['pio']}"
        else:
            expected = "-"
        if pair != expected:
            errors.add(f"pin table: {port} pair '{pair}', expected '{expected}'")
        actual_function = entry.get("function", "")
        if "PLL" not in actual_function and "PCLK" not in actual_function:
            actual_function = "-"
        if function != actual_function:
            errors.add(f"pin table: {port} function '{function}', the database has '{actual_function}'")
    for port in sorted(set(placed) - documented):
        errors.add(f"pin table: {port} is missing")

    return len(ports), len(placed)


def main():
    parser = argparse.ArgumentParser(description="check the pin constraints against the device database and the pin plan")
    parser.add_argument("lpf_file", nargs="?", help="constraint file (default constraints/pins.lpf)")
    parser.add_argument("top_file", nargs="?", help="SystemVerilog file holding the top-level module")
    parser.add_argument("--lpf")
    parser.add_argument("--top", help="SystemVerilog file holding the top-level module")
    parser.add_argument("--ports", help="port list file, one 'direction name[msb:lsb]' per line")
    parser.add_argument("--module", default="rich_tile", help="top-level module name (with a top file)")
    parser.add_argument("--plan", default=str(ROOT / "doc/pinout.rst"))
    parser.add_argument("--database", default=str(DATABASE))
    args = parser.parse_args()
    args.lpf = args.lpf or args.lpf_file or str(ROOT / "constraints/pins.lpf")
    args.top = args.top or args.top_file
    if bool(args.top) == bool(args.ports):
        print("check_pins: FAIL: give exactly one port source, a top-level file or --ports")
        return 1

    errors = Errors()
    try:
        ports = ports_from_top(args.top, args.module) if args.top else ports_from_list(args.ports)
        if not ports:
            raise ValueError("no ports found")
        count, placed = check(args.lpf, ports, args.plan, args.database, errors)
    except (OSError, ValueError, KeyError, SyntaxError, json.JSONDecodeError) as error:
        print(f"check_pins: FAIL: {error}")
        return 1
    for error in errors:
        print(f"check_pins: {error}")
    if errors:
        print(f"check_pins: FAIL: {len(errors)} error(s) in {args.lpf}")
        return 1
    print(f"check_pins: PASS: {count} port bits, {placed} placed, {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
