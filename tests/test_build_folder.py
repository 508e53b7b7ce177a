import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import run_tests  # noqa: E402

# a path of the default folder, as a target or an option
DEFAULT = re.compile(r"(?<![\w./-])build/")


def test_steps_use_the_given_build_folder(tmp_path, monkeypatch):
    # make takes no space in a path, so the folder has none
    folder = tmp_path / "ci_build"
    monkeypatch.setenv("BUILD", str(folder))
    steps = run_tests.plan()
    assert steps
    for step in steps:
        command = step.command
        assert not DEFAULT.search(command), f"{step.name}: {command}"
        for call in re.split(r"&&|;|\|", command):
            words = call.split()
            if words and words[0] == "make":
                assert f"BUILD={folder}" in call, f"{step.name}: {call}"
        if "faults.py run" in command:
            assert f"--build {folder}/faults" in command
    assert run_tests.logs_folder() == folder / "ci"


def test_make_passes_its_build_folder(tmp_path):
    folder = tmp_path / "elsewhere"
    result = subprocess.run(["make", "-n", "test", f"BUILD={folder}"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert f"BUILD={folder}" in result.stdout


def test_default_folder_is_build(monkeypatch):
    monkeypatch.delenv("BUILD", raising=False)
    assert run_tests.logs_folder() == Path("build") / "ci"
    synthesis = [step for step in run_tests.plan() if step.name == "synthesis of the whole design"][0]
    assert "BUILD=build" in synthesis.command


def test_full_steps_use_the_given_build_folder(tmp_path, monkeypatch):
    import run_full

    folder = tmp_path / "release_build"
    monkeypatch.setenv("BUILD", str(folder))
    steps = run_full.plan()
    assert steps
    for step in steps:
        command = step.command
        assert not DEFAULT.search(command), f"{step.name}: {command}"
        for call in re.split(r"&&|;|\|", command):
            words = call.split()
            if "make" in words:
                assert f"BUILD={folder}" in call, f"{step.name}: {call}"
            if "run_tests.py" in call:
                assert f"BUILD={folder}" in call, f"{step.name}: {call}"


def test_make_full_passes_its_build_folder(tmp_path):
    folder = tmp_path / "elsewhere"
    result = subprocess.run(["make", "-n", "full", f"BUILD={folder}"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert f"BUILD={folder}" in result.stdout
