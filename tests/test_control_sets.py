"""flow/control_sets.py on small netlists written here: which flip-flops it folds, the LUT
it puts in front of them, and the netlists it refuses."""
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/control_sets.py"


def flop(clock, data, q, enable=None, reset=None, **parameters):
    params = {"CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": "RESET"}
    params["CEMUX"] = "CE" if enable is not None else "1 "
    params.update(parameters)
    connections = {"CLK": [clock], "DI": [data], "Q": [q], "LSR": [reset if reset is not None else "0"]}
    directions = {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"}
    if enable is not None:
        connections["CE"] = [enable]
        directions["CE"] = "input"
    return {"type": "TRELLIS_FF", "parameters": params, "port_directions": directions,
            "connections": connections}


def run(tmp_path, cells, *options):
    netlist = {"modules": {"top": {"ports": {}, "cells": cells,
                                   "netnames": {"n": {"bits": list(range(2, 40))}}}}}
    source = tmp_path / "in.json"
    target = tmp_path / "out.json"
    source.write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), "--top", "top", *options],
                            capture_output=True, text=True)
    design = json.loads(target.read_text())["modules"]["top"] if result.returncode == 0 else None
    return result, design


def lut_value(init, a, b, c, d):
    return int(init[15 - (a | b << 1 | c << 2 | d << 3)])


def test_single_member_set_is_folded(tmp_path):
    cells = {
        "alone": flop(2, 3, 4, enable=5, reset=6, SRMODE="LSR_OVER_CE", REGSET="SET"),
        "pair_0": flop(2, 7, 8, enable=9),
        "pair_1": flop(2, 10, 11, enable=9),
        "plain": flop(2, 12, 13),
    }
    result, design = run(tmp_path, cells)
    assert result.returncode == 0, result.stderr
    assert "1 flip-flops folded" in result.stdout
    alone = design["cells"]["alone"]
    assert "CE" not in alone["connections"] and alone["connections"]["LSR"] == ["0"]
    assert alone["parameters"]["CEMUX"] == "1 "
    lut = design["cells"]["alone$fold"]
    assert lut["connections"]["Z"] == alone["connections"]["DI"]
    assert lut["connections"]["A"] == [3] and lut["connections"]["B"] == [4]
    assert lut["connections"]["C"] == [5] and lut["connections"]["D"] == [6]
    init = lut["parameters"]["INIT"]
    for a in (0, 1):
        for b in (0, 1):
            for c in (0, 1):
                for d in (0, 1):
                    expected = 1 if d else (a if c else b)
                    assert lut_value(init, a, b, c, d) == expected
    # the two flip-flops that share their enable and the plain one stay as they are
    assert design["cells"]["pair_0"]["connections"]["CE"] == [9]
    assert "plain$fold" not in design["cells"] and "pair_0$fold" not in design["cells"]


def test_inverted_enable_and_reset(tmp_path):
    cells = {"alone": flop(2, 3, 4, enable=5, reset=6, CEMUX="INV", LSRMUX="INV")}
    result, design = run(tmp_path, cells)
    assert result.returncode == 0, result.stderr
    init = design["cells"]["alone$fold"]["parameters"]["INIT"]
    for a in (0, 1):
        for b in (0, 1):
            for c in (0, 1):
                for d in (0, 1):
                    expected = 0 if not d else (a if not c else b)
                    assert lut_value(init, a, b, c, d) == expected


def test_asynchronous_reset_is_kept(tmp_path):
    cells = {"alone": flop(2, 3, 4, enable=5, reset=6, SRMODE="ASYNC")}
    result, design = run(tmp_path, cells)
    assert result.returncode == 0, result.stderr
    assert "0 flip-flops folded" in result.stdout and "1 with an asynchronous" in result.stdout
    assert design["cells"]["alone"]["connections"]["CE"] == [5]


def test_larger_sets_follow_the_option(tmp_path):
    cells = {"pair_0": flop(2, 7, 8, enable=9), "pair_1": flop(2, 10, 11, enable=9)}
    result, design = run(tmp_path, cells, "--largest", "2")
    assert result.returncode == 0, result.stderr
    assert "2 flip-flops folded" in result.stdout


def test_unknown_parameter_stops(tmp_path):
    cells = {"alone": flop(2, 3, 4, enable=5, SRMODE="PRLD")}
    result, _ = run(tmp_path, cells)
    assert result.returncode != 0 and "SRMODE" in result.stderr


def test_unknown_port_stops(tmp_path):
    cell = flop(2, 3, 4, enable=5)
    cell["connections"]["M"] = [7]
    result, _ = run(tmp_path, {"alone": cell})
    assert result.returncode != 0 and "port M" in result.stderr


def test_netlist_without_flip_flops_stops(tmp_path):
    result, _ = run(tmp_path, {})
    assert result.returncode != 0 and "no TRELLIS_FF" in result.stderr
