#!/usr/bin/env python3
"""Run the CI steps side by side, keep going after a failure, and print one summary line."""
import os
import queue
import re
import shlex
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path


def build_folder():
    """The build folder that make test was given, build/ by default."""
    return os.environ.get("BUILD") or "build"


def logs_folder():
    return Path(build_folder()) / "ci"


LOGS = logs_folder()

# Summary lines of a step that count listed failures apart: the testbench's own
# ("32 passed, 0 failed, 1 known failure"), this script's, and pytest's expected failures.
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed(?:, (\d+) known failures?)?$")
PYTEST = re.compile(r"^=*\s*(\d+ \w+(?:, \d+ \w+)*) in [\d.]+s")


@dataclass
class Step:
    name: str
    command: str
    needs: list = field(default_factory=list)
    cores: int = 1
    counted: bool = True
    # run once the needed steps have ended, even if one failed
    after_failure: bool = False
    show: bool = False
    state: str = "waiting"
    code: int = 0
    seconds: float = 0.0
    # the step's summary line when it counts listed failures
    known: str = ""


def listing(command):
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"run_tests: '{command}' failed: {result.stderr.strip()}")
    return result.stdout.split()


def log_name(name):
    return LOGS / (re.sub(r"[^A-Za-z0-9_.-]+", "_", name) + ".log")


def plan():
    tests = listing("make -s -f sim/sim.mk list")
    random_start = listing("make -s -f sim/sim.mk list_random")
    units = listing("make -s -f sim/units.mk list")
    faults = listing("python3 scripts/faults.py list")
    host_runs = listing("make -s -f sim/host.mk host_list")
    if not tests or not units or len(faults) < 3 or not host_runs:
        sys.exit("run_tests: no top-level test, no unit testbench, no host run or fewer than three planted faults")

    # The longest step goes first. Lint and synthesis share the generated black boxes,
    # so those are written once before either starts.
    build = build_folder()
    folder = shlex.quote(build)
    make = f"make -s BUILD={folder}"
    sim = f"make -s -f sim/sim.mk BUILD={folder}"
    results = shlex.quote(f"{build}/sim/results")
    steps = [
        Step("black boxes", f"{make} {shlex.quote(build + '/synth/ecp5_blackbox.sv')}", counted=False),
        Step("synthesis of the whole design", f"{make} synth", needs=["black boxes"]),
        Step("top-level testbench build", f"rm -f {results}/*.exit && {sim} build", counted=False),
    ]
    # the host tool against the testbench built with the UDP bridge; the runs take up to
    # five minutes, so they start early
    host = f"make -s -f sim/host.mk BUILD={folder}"
    steps += [Step("host testbench build", f"{host} host_build", counted=False)]
    steps += [Step(f"host run {run}", f"{host} {shlex.quote(build + '/sim/host/' + run + '.exit')}",
                   needs=["host testbench build"], counted=False) for run in host_runs]
    steps += [Step("host tool against the simulated tile", f"{host} host_report",
                   needs=["host testbench build"] + [f"host run {run}" for run in host_runs],
                   after_failure=True, show=True)]
    steps += [Step(f"unit {unit}", f"make -s -f sim/units.mk BUILD={folder} {unit}") for unit in units]
    steps += [Step(f"planted fault {fault}",
                   f"python3 scripts/faults.py run --build {shlex.quote(build + '/faults')} --only {fault}",
                   show=True)
              for fault in faults]
    steps += [
        Step("pins, clocks and device arguments", f"{make} check"),
        Step("lint", f"{make} lint", needs=["black boxes"]),
        Step("configuration values", f"{make} init-check", needs=["synthesis of the whole design"]),
        Step("model tests", f"{make} pytest"),
        # the drain rate tests time the tool and the responder, two busy processes, so the
        # step holds cores for both and some spare
        Step("host tool tests", f"{make} host-test", cores=4),
    ]
    # the random-start build runs the power-up tests only
    steps += [Step("random-start testbench build", f"{sim} build_random", counted=False)]
    steps += [Step(f"top-level test {test}", f"{sim} {results}/{test}.exit",
                   needs=["top-level testbench build"]
                   + (["random-start testbench build"] if test in random_start else []), counted=False)
              for test in tests]
    steps += [
        Step("top-level testbench", f"{sim} report",
             needs=["top-level testbench build", "random-start testbench build"]
             + [f"top-level test {test}" for test in tests],
             after_failure=True, show=True),
        Step("nextpnr pack step", f"{make} pack", needs=["synthesis of the whole design"]),
    ]
    return steps


def run_step(step, done):
    start = time.time()
    with open(log_name(step.name), "w") as log:
        log.write(f"$ {step.command}\n")
        log.flush()
        result = subprocess.run(step.command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    step.code = result.returncode
    step.seconds = time.time() - start
    done.put(step)


def known_failures(lines):
    """The last summary line among lines and the number of listed failures it counts."""
    for line in reversed(lines):
        line = line.strip()
        match = SUMMARY.match(line)
        if match:
            return line, int(match.group(3) or 0)
        match = PYTEST.match(line)
        if match:
            counts = dict((word, int(number)) for number, word in
                          (part.split() for part in match.group(1).split(", ")))
            return line.strip("= "), counts.get("xfailed", 0)
    return "", 0


def judge(step):
    """A step that ends well but whose summary counts listed failures is a known failure."""
    if step.code != 0:
        return "failed"
    line, known = known_failures(log_name(step.name).read_text(errors="replace").splitlines())
    match = SUMMARY.match(line)
    if match and int(match.group(2)) != 0:
        return "failed"
    if known:
        step.known = line
        return "known"
    return "passed"


def tail(step, lines):
    text = log_name(step.name).read_text(errors="replace").splitlines()
    return text[1:] if len(text) <= lines + 1 else text[-lines:]


def main():
    global LOGS
    LOGS = logs_folder()
    # CI_JOBS can hold CI to fewer cores than the machine has
    cores = int(os.environ.get("CI_JOBS", os.cpu_count() or 1))
    sys.exit(run(plan(), cores, "CI"))


def run(steps, cores, title):
    LOGS.mkdir(parents=True, exist_ok=True)
    by_name = {step.name: step for step in steps}
    for step in steps:
        for need in step.needs:
            if need not in by_name:
                sys.exit(f"run_tests: step '{step.name}' needs an unknown step '{need}'")
    print(f"== {sum(s.counted for s in steps)} steps on {cores} cores", flush=True)

    begin = time.time()
    done = queue.Queue()
    free = cores
    running = 0
    while any(step.state in ("waiting", "running") for step in steps):
        for step in steps:
            if step.state != "waiting":
                continue
            needed = [by_name[need] for need in step.needs]
            if any(need.state in ("waiting", "running") for need in needed):
                continue
            if not step.after_failure and any(need.state != "passed" for need in needed):
                step.state = "skipped"
                if step.counted:
                    print(f"== {step.name}: FAILED, not run because a step it needs failed", flush=True)
                continue
            if step.cores > free and running:
                continue
            step.state = "running"
            free -= step.cores
            running += 1
            threading.Thread(target=run_step, args=(step, done), daemon=True).start()
        if not running:
            continue
        step = done.get()
        free += step.cores
        running -= 1
        step.state = judge(step)
        if not step.counted and step.state != "failed":
            continue
        stamp = f"{(time.time() - begin) / 60:5.1f} min"
        if step.state == "passed":
            print(f"== [{stamp}] {step.name}: passed in {step.seconds:.0f} s", flush=True)
        elif step.state == "known":
            print(f"== [{stamp}] {step.name}: KNOWN FAILURE in {step.seconds:.0f} s, {step.known}",
                  flush=True)
        else:
            print(f"== [{stamp}] {step.name}: FAILED (exit {step.code}) in {step.seconds:.0f} s, "
                  f"see {log_name(step.name)}", flush=True)
        if step.show or step.state == "failed":
            for line in tail(step, 40 if step.show else 20):
                print(f"   {line}")
            sys.stdout.flush()

    counted = [step for step in steps if step.counted]
    failed = [step for step in counted if step.state not in ("passed", "known")]
    known = [step for step in counted if step.state == "known"]
    for step in failed:
        print(f"failed step: {step.name}")
    for step in known:
        print(f"known failure: {step.name}: {step.known}")
    print(f"{title} time {(time.time() - begin) / 60:.1f} min on {cores} cores")
    print(summary_line(len(counted) - len(failed) - len(known), len(failed), len(known)))
    return 1 if failed else 0


def summary_line(passed, failed, known):
    line = f"{passed} passed, {failed} failed"
    if known:
        line += f", {known} known failure" + ("s" if known > 1 else "")
    return line


if __name__ == "__main__":
    main()
