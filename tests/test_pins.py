import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/pins"
PINS = ROOT / "constraints/pins.lpf"
PORTS = CASES / "ports.txt"


def run(script, *args):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def statement_key(line):
    match = re.match(r'\s*(LOCATE|IOBUF)\s+(?:COMP|PORT)\s+"([^"]+)"', line)
    return (match[1], match[2]) if match else None


def planted(case, directory):
    lines = PINS.read_text().splitlines()
    text = case.read_text().splitlines()
    expect = [line.split(":", 1)[1].strip() for line in text if line.startswith("# expect:")]
    removed = [tuple(line.split(":", 1)[1].split()) for line in text if line.startswith("# remove:")]
    lines = [line for line in lines if statement_key(line) not in removed]
    for line in text:
        if not line.strip() or line.startswith("#"):
            continue
        key = statement_key(line)
        bank = re.match(r"\s*BANK\s+(\d+)\s", line)
        for index, old in enumerate(lines):
            if key is not None and statement_key(old) == key:
                lines[index] = line
                break
            if bank and re.match(rf"\s*BANK\s+{bank[1]}\s", old):
                lines[index] = line
                break
        else:
            lines.append(line)
    path = directory / case.name
    path.write_text("\n".join(lines) + "\n")
    assert len(expect) == 1, f"{case.name} needs one '# expect:' line"
    return path, expect[0]


def test_committed_pins_pass_with_port_list():
    code, output = run("check_pins.py", "--ports", PORTS)
    assert code == 0, output
    assert "PASS: 70 port bits" in output


def test_committed_pins_pass_with_top_level():
    code, output = run("check_pins.py", "--top", CASES / "rich_tile_ports.sv")
    assert code == 0, output


def test_integrated_top_level():
    top = ROOT / "rtl/rich_tile.sv"
    if not top.exists():
        pytest.fail("rtl/rich_tile.sv does not exist yet")
    code, output = run("check_pins.py", "--top", top)
    assert code == 0, output


@pytest.mark.parametrize("case", sorted(p.name for p in CASES.glob("*.lpf") if not p.name.startswith("clocks_")))
def test_planted_pin_fault_fails(case, tmp_path):
    path, expect = planted(CASES / case, tmp_path)
    code, output = run("check_pins.py", "--ports", PORTS, "--lpf", path)
    assert code == 1, output
    assert "FAIL" in output
    assert expect in output, output


def test_unknown_port_fails(tmp_path):
    ports = tmp_path / "ports.txt"
    ports.write_text(PORTS.read_text().replace("output led[1:0]\n", "output led[0:0]\n"))
    code, output = run("check_pins.py", "--ports", ports)
    assert code == 1
    assert "led[1]: constrained but not a port of the top level" in output


def test_missing_database_fails():
    code, output = run("check_pins.py", "--ports", PORTS, "--database", "/nonexistent/iodb.json")
    assert code == 1
    assert "FAIL" in output


def test_committed_clocks_match_table():
    code, output = run("gen_clocks.py", "--check")
    assert code == 0, output


def test_wrong_frequency_fails():
    code, output = run("gen_clocks.py", "--check", "--output", CASES / "clocks_wrong_frequency.lpf")
    assert code == 1, output
    assert '-FREQUENCY NET "clk_core" 7.5 MHz;' in output
    assert '+FREQUENCY NET "clk_core" 75 MHz;' in output


def test_missing_clock_table_fails(tmp_path):
    spec = tmp_path / "spec.rst"
    spec.write_text("Clocks\n------\n\nno table here\n")
    code, output = run("gen_clocks.py", "--check", "--spec", spec)
    assert code == 1
    assert "clock-table" in output


def test_manifest_accepts_good_makefile():
    code, output = run("check_manifest.py", "--makefile", CASES / "manifest_good.mk")
    assert code == 0, output


@pytest.mark.parametrize("case, expect", [
    ("manifest_wrong_speed.mk", "--speed ['8'], the manifest says 7"),
    ("manifest_allow_fail.mk", "forbidden option --timing-allow-fail"),
])
def test_manifest_rejects_planted_makefile(case, expect):
    code, output = run("check_manifest.py", "--makefile", CASES / case)
    assert code == 1, output
    assert expect in output


@pytest.mark.parametrize("command, expect", [
    ("nextpnr-ecp5 --45k --package CABGA554 --speed 7", "device arguments ['--45k']"),
    ("nextpnr-ecp5 --85k --package CABGA381 --speed 7", "--package ['CABGA381']"),
    ("nextpnr-ecp5 --85k --package CABGA554", "--speed 'missing'"),
])
def test_manifest_rejects_planted_command(command, expect):
    code, output = run("check_manifest.py", "--command", command)
    assert code == 1, output
    assert expect.replace("'missing'", "missing") in output


def test_manifest_without_nextpnr_recipe_fails(tmp_path):
    makefile = tmp_path / "Makefile"
    makefile.write_text("all:\n\techo nothing\n")
    code, output = run("check_manifest.py", "--makefile", makefile)
    assert code == 1
    assert "no nextpnr-ecp5 recipe" in output


def test_manifest_positional_arguments():
    code, output = run("check_manifest.py", ROOT / "flow/manifest.txt", "--", "--85k", "--package", "CABGA554",
                       "--speed", "7")
    assert code == 0, output
    code, output = run("check_manifest.py", ROOT / "flow/manifest.txt", "--", "--85k", "--package", "CABGA554",
                       "--speed", "8")
    assert code == 1
    assert "--speed ['8']" in output


def test_project_makefile_matches_manifest():
    code, output = run("check_manifest.py", "--makefile", ROOT / "Makefile")
    assert code == 0, output
