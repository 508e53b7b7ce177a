"""flow/fold_check.tcl on the small cell mix before and after flow/control_sets.py: the
folding is proved, and a broken folding, a flip-flop without a partner and a missing
netlist fail."""
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
FOLDING = ROOT / "flow/control_sets.py"
TOP = "cell_mix"

@pytest.fixture(scope="module")
def mapped(tmp_path_factory):
    """The wide cell mix as synthesis maps it, and a copy whose enables and set-resets are
    inverted in the flip-flops, so that the folding of CEMUX and LSRMUX INV is proved too."""
    folder = tmp_path_factory.mktemp("fold")
    netlist = folder / "mapped.json"
    subprocess.run(["yosys", "-q", "-p", f"read_slang --top {TOP} sim/signoff/cell_mix.sv",
                    "-p", "script flow/compare_map.ys", "-p", f"synth_ecp5 -top {TOP}",
                    "-p", f"write_json {netlist}"], cwd=ROOT, check=True, capture_output=True)
    design = json.loads(netlist.read_text())
    inverted = 0
    for cell in design["modules"][TOP]["cells"].values():
        parameters = cell["parameters"]
        if cell["type"] != "TRELLIS_FF" or parameters.get("SRMODE") == "ASYNC":
            continue
        if parameters.get("CEMUX", "").strip() == "CE":
            parameters["CEMUX"] = "INV"
            inverted += 1
        if cell["connections"].get("LSR", ["0"])[0] not in ("0", "1"):
            parameters["LSRMUX"] = "INV"
            inverted += 1
    assert inverted
    inverted_netlist = folder / "inverted.json"
    inverted_netlist.write_text(json.dumps(design))
    return folder, netlist, inverted_netlist


def fold(source, target, script=FOLDING):
    result = subprocess.run([sys.executable, str(script), str(source), str(target), "--top", TOP,
                             "--largest", "1000000"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert " 0 flip-flops folded" not in result.stdout


def check(folder, before, after):
    report = folder / "report"
    shutil.rmtree(report, ignore_errors=True)
    environment = dict(os.environ, FOLD_BEFORE=str(before), FOLD_AFTER=str(after), FOLD_TOP=TOP,
                       FOLD_REPORT=str(report))
    result = subprocess.run(["yosys", "-q", "-c", "flow/fold_check.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=120)
    summary = (report / "summary.txt").read_text() if (report / "summary.txt").exists() else ""
    return result.returncode, summary


def test_folding_is_proved(mapped):
    folder, netlist, inverted = mapped
    for before in (netlist, inverted):
        after = folder / f"{before.stem}.folded.json"
        fold(before, after)
        code, summary = check(folder, before, after)
        assert code == 0, summary
        assert "flip-flops: 112 before, 112 after folding, 112 matched by name" in summary
        assert "flip-flops proved: 112, unproven: 0" in summary


def test_flipped_lut_bit_fails(mapped):
    folder, netlist, _ = mapped
    after = folder / "flipped.json"
    fold(netlist, after)
    design = json.loads(after.read_text())
    cells = design["modules"][TOP]["cells"]
    # row A = 1, B = 0, C = 0, D = 0 of the first LUT with a data net and an enable: hold
    # becomes load
    name = next(name for name, cell in sorted(cells.items())
                if name.endswith("$fold") and isinstance(cell["connections"]["A"][0], int)
                and cell["connections"]["C"] != ["0"])
    init = cells[name]["parameters"]["INIT"]
    assert init[14] == "0"
    cells[name]["parameters"]["INIT"] = init[:14] + "1" + init[15]
    after.write_text(json.dumps(design))
    code, summary = check(folder, netlist, after)
    assert code != 0
    assert "flip-flops proved: 111, unproven: 1" in summary


def test_dropped_reset_inversion_fails(mapped):
    folder, _, inverted = mapped
    source = FOLDING.read_text()
    text = 'reset_active = (d == 1) if reset_mux == "LSR" else (d == 0)'
    assert source.count(text) == 1
    broken = folder / "control_sets_broken.py"
    broken.write_text(source.replace(text, "reset_active = d == 1"))
    after = folder / "dropped.json"
    fold(inverted, after, broken)
    code, summary = check(folder, inverted, after)
    assert code != 0
    unproven = re.search(r"^flip-flops proved: \d+, unproven: (\d+)$", summary, re.M)
    assert unproven and int(unproven.group(1)) > 0, summary


def test_flip_flop_without_partner_fails(mapped):
    folder, netlist, _ = mapped
    after = folder / "renamed.json"
    fold(netlist, after)
    design = json.loads(after.read_text())
    cells = design["modules"][TOP]["cells"]
    name = next(name for name, cell in sorted(cells.items()) if cell["type"] == "TRELLIS_FF")
    cells[name + "_renamed"] = cells.pop(name)
    after.write_text(json.dumps(design))
    code, summary = check(folder, netlist, after)
    assert code != 0
    assert "flip-flops: 112 before, 112 after folding, 111 matched by name" in summary


def test_missing_netlist_fails(mapped):
    folder, netlist, _ = mapped
    code, summary = check(folder, netlist, folder / "absent.json")
    assert code != 0 and summary == ""
