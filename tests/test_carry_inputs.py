"""flow/carry_inputs.py on the small cell mix: the chains with a constant carry input start
with a carry generator, the result is proved equal to the netlist of synthesis by
flow/fold_check.tcl whatever carry the slice before each chain passes on, a planted
generator that passes that carry fails the proof, and malformed netlists are refused."""
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/carry_inputs.py"
TOP = "cell_mix"


@pytest.fixture(scope="module")
def mapped(tmp_path_factory):
    folder = tmp_path_factory.mktemp("carry")
    netlist = folder / "mapped.json"
    subprocess.run(["yosys", "-q", "-p", f"read_slang --top {TOP} sim/signoff/cell_mix.sv",
                    "-p", "script flow/compare_map.ys", "-p", f"synth_ecp5 -top {TOP} -nowidelut",
                    "-p", f"write_json {netlist}"], cwd=ROOT, check=True, capture_output=True)
    return folder, netlist


def carry(source, target, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), "--top", TOP, *options],
                          capture_output=True, text=True)


def prove(folder, before, after):
    report = folder / "report"
    shutil.rmtree(report, ignore_errors=True)
    environment = dict(os.environ, FOLD_BEFORE=str(before), FOLD_AFTER=str(after), FOLD_TOP=TOP,
                       FOLD_REPORT=str(report))
    result = subprocess.run(["yosys", "-q", "-c", "flow/fold_check.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=120)
    summary = (report / "summary.txt").read_text() if (report / "summary.txt").exists() else ""
    return result.returncode, summary


def test_generators_proved(mapped):
    folder, netlist = mapped
    after = folder / "probe.json"
    result = carry(netlist, after, "--probe", "carry_probe")
    assert result.returncode == 0, result.stderr
    counts = re.search(r": (\d+) of (\d+) chains .* (\d+) of them moved up by one half and (\d+) with "
                       r"their bottom half replaced \((\d+) sums", result.stdout)
    assert counts, result.stdout
    changed, heads, moved, replaced, sums = map(int, counts.groups())
    assert changed == heads > 0 and moved > 0 and replaced > 0 and sums > 0
    design = json.loads(after.read_text())
    module = design["modules"][TOP]
    probe = module["netnames"]["carry_probe"]["bits"]
    starts = [cell for cell in module["cells"].values()
              if cell["type"] == "CCU2C" and cell["connections"]["CIN"] == probe]
    assert len(starts) == changed
    code, summary = prove(folder, netlist, after)
    assert code == 0, summary
    assert "unproven 0" in summary


def test_unconnected_carry_inputs(mapped):
    folder, netlist = mapped
    after = folder / "carried.json"
    result = carry(netlist, after)
    assert result.returncode == 0, result.stderr
    module = json.loads(after.read_text())["modules"][TOP]
    assert not any(cell["connections"]["CIN"][0] in ("0", "1")
                   for cell in module["cells"].values() if cell["type"] == "CCU2C")


def test_planted_generator_fails(mapped):
    folder, netlist = mapped
    after = folder / "plant.json"
    result = carry(netlist, after, "--probe", "carry_probe", "--plant")
    assert result.returncode == 0, result.stderr
    code, summary = prove(folder, netlist, after)
    assert code != 0
    assert re.search(r"unproven [1-9]", summary), summary


def test_missing_module(mapped, tmp_path):
    _, netlist = mapped
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), str(tmp_path / "out.json"),
                             "--top", "nothing"], capture_output=True, text=True)
    assert result.returncode != 0 and "no module nothing" in result.stderr


def test_no_carry_chain(mapped, tmp_path):
    _, netlist = mapped
    design = json.loads(netlist.read_text())
    cells = design["modules"][TOP]["cells"]
    for name in [name for name, cell in cells.items() if cell["type"] == "CCU2C"]:
        del cells[name]
    source = tmp_path / "bare.json"
    source.write_text(json.dumps(design))
    result = carry(source, tmp_path / "out.json")
    assert result.returncode != 0 and "no CCU2C cell" in result.stderr


def test_half_without_init(mapped, tmp_path):
    _, netlist = mapped
    design = json.loads(netlist.read_text())
    cell = next(cell for cell in design["modules"][TOP]["cells"].values() if cell["type"] == "CCU2C")
    del cell["parameters"]["INIT1"]
    source = tmp_path / "broken.json"
    source.write_text(json.dumps(design))
    result = carry(source, tmp_path / "out.json")
    assert result.returncode != 0 and "INIT" in result.stderr


def test_probe_port_taken(mapped, tmp_path):
    _, netlist = mapped
    design = json.loads(netlist.read_text())
    port = next(iter(design["modules"][TOP]["ports"]))
    result = carry(netlist, tmp_path / "out.json", "--probe", port)
    assert result.returncode != 0 and "exists" in result.stderr
