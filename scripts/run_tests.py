#!/usr/bin/env python3
"""Run the CI steps in order, keep going after a failure, and print one summary line."""
import subprocess
import sys
import time

STEPS = [
    ("pins, clocks and device arguments", "make -s check"),
    ("lint", "make -s lint"),
    ("model tests", "make -s pytest"),
    ("unit and top-level testbenches", "make -s sim"),
    ("synthesis of the whole design", "make -s synth"),
    ("nextpnr pack step", "make -s pack"),
    ("planted faults", "make -s faults"),
]


def main():
    passed, failed = 0, []
    for name, command in STEPS:
        start = time.time()
        print(f"== {name}: {command}", flush=True)
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"== {name}: passed in {seconds:.0f} s", flush=True)
        else:
            failed.append(name)
            print(f"== {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)
    for name in failed:
        print(f"failed step: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
