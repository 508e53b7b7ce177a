import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import run_tests  # noqa: E402


# top-level testbench summary

def summary_of(tmp_path, results, known="reset_right"):
    """Summary of sim/sim.mk over made-up results {test: (exit code, log)}."""
    folder = tmp_path / "sim" / "results"
    folder.mkdir(parents=True)
    for test, (code, log) in results.items():
        (folder / f"{test}.exit").write_text(f"{code}\n")
        (folder / f"{test}.log").write_text(log)
        (folder / f"{test}.time").write_text("0 1\n")
    result = subprocess.run(["make", "-s", "-f", "sim/sim.mk", f"BUILD={tmp_path}", "report",
                             f"ALL_TESTS={' '.join(results)}", f"KNOWN_FAILING={known}"],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()


PASSING = (0, "tile_tb: test basic\n1 passed, 0 failed\n")
FAILING = (1, "tile_tb: test reset_right\nFAIL: no frame\n0 passed, 1 failed\n")


def test_testbench_counts_a_listed_failure_apart(tmp_path):
    code, lines = summary_of(tmp_path, {"basic": PASSING, "reset_right": FAILING})
    assert code == 0
    assert lines[-1] == "1 passed, 0 failed, 1 known failure"


def test_testbench_all_passing(tmp_path):
    code, lines = summary_of(tmp_path, {"basic": PASSING, "stall": PASSING})
    assert code == 0
    assert lines[-1] == "2 passed, 0 failed"


def test_testbench_unlisted_failure(tmp_path):
    code, lines = summary_of(tmp_path, {"basic": PASSING, "stall": FAILING, "reset_right": FAILING})
    assert code != 0
    assert lines[-1] == "1 passed, 1 failed, 1 known failure"


def test_testbench_listed_test_that_passes(tmp_path):
    code, lines = summary_of(tmp_path, {"basic": PASSING, "reset_right": PASSING})
    assert code != 0
    assert any("passes but is listed as failing" in line for line in lines)
    assert lines[-1] == "1 passed, 1 failed"


def test_testbench_only_listed_failures(tmp_path):
    code, lines = summary_of(tmp_path, {"reset_right": FAILING})
    assert code == 0
    assert lines[-1] == "0 passed, 0 failed, 1 known failure"


# summary lines that the step runner reads

@pytest.mark.parametrize("lines, expected", [
    (["32 passed, 0 failed, 1 known failure"], 1),
    (["something", "20 passed, 0 failed, 2 known failures"], 2),
    (["32 passed, 0 failed"], 0),
    (["165 passed, 1 xfailed in 20.10s"], 1),
    (["===== 165 passed, 1 xfailed, 2 warnings in 20.10s ====="], 1),
    (["12 passed in 1.02s"], 0),
    (["ring_arbiter_tb quality runs: 97 passed, 0 failed"], 0),
    ([], 0),
])
def test_known_failures_of_a_summary_line(lines, expected):
    assert run_tests.known_failures(lines)[1] == expected


# step runner, as make test and make full use it

def run_steps(tmp_path, monkeypatch, capsys, commands):
    monkeypatch.setattr(run_tests, "LOGS", tmp_path / "ci")
    steps = [run_tests.Step(name, command) for name, command in commands.items()]
    code = run_tests.run(steps, 2, "CI")
    return code, capsys.readouterr().out.strip().splitlines()


def test_steps_count_known_failures_apart(tmp_path, monkeypatch, capsys):
    code, lines = run_steps(tmp_path, monkeypatch, capsys, {
        "lint": "true",
        "top-level testbench": "echo '32 passed, 0 failed, 1 known failure'",
        "model tests": "echo '165 passed, 1 xfailed in 20.10s'",
    })
    assert code == 0
    assert "known failure: top-level testbench: 32 passed, 0 failed, 1 known failure" in lines
    assert lines[-1] == "1 passed, 0 failed, 2 known failures"


def test_steps_all_passing(tmp_path, monkeypatch, capsys):
    code, lines = run_steps(tmp_path, monkeypatch, capsys, {
        "lint": "true", "top-level testbench": "echo '33 passed, 0 failed'"})
    assert code == 0
    assert lines[-1] == "2 passed, 0 failed"


def test_steps_with_an_unlisted_failure(tmp_path, monkeypatch, capsys):
    code, lines = run_steps(tmp_path, monkeypatch, capsys, {
        "lint": "exit 1",
        "top-level testbench": "echo '32 passed, 0 failed, 1 known failure'",
    })
    assert code == 1
    assert "failed step: lint" in lines
    assert lines[-1] == "0 passed, 1 failed, 1 known failure"


def test_step_that_ends_well_but_counts_a_failure(tmp_path, monkeypatch, capsys):
    code, lines = run_steps(tmp_path, monkeypatch, capsys, {
        "top-level testbench": "echo '31 passed, 1 failed, 1 known failure'"})
    assert code == 1
    assert lines[-1] == "0 passed, 1 failed"


def test_nested_runner_is_read_from_its_last_line(tmp_path, monkeypatch, capsys):
    code, lines = run_steps(tmp_path, monkeypatch, capsys, {
        "CI steps": "echo '== [ 1.0 min] model tests: passed in 20 s'; echo '20 passed, 0 failed, 2 known failures'",
        "long top-level runs": "echo '49 passed, 0 failed, 1 known failure'",
        "rate runs at 40 kHz": "true",
    })
    assert code == 0
    assert lines[-1] == "1 passed, 0 failed, 2 known failures"
