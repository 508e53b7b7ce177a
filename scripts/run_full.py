#!/usr/bin/env python3
"""Run the full-size steps of a release side by side and print one summary line.

Every step runs even when another failed, except where it needs that step's output.
"""
import os
import shlex
import subprocess
import sys

from run_tests import Step, build_folder, run


def plan():
    folder = shlex.quote(build_folder())
    make = f"make -s BUILD={folder}"
    return [
        Step("synthesis of the whole design", f"{make} synth"),
        Step("CI steps", f"CI_JOBS=8 BUILD={folder} python3 scripts/run_tests.py", cores=8,
             needs=["synthesis of the whole design"], show=True),
        Step("Murphi models", f"{make} model"),
        Step("place and route on four seeds", f"{make} -j 4 pnr", cores=4,
             needs=["synthesis of the whole design"], show=True),
        Step("folding equivalence", f"make -s -f sim/signoff.mk BUILD={folder} equivalence",
             needs=["synthesis of the whole design"], show=True),
        Step("bitstream of the committed seed", f"{make} bit",
             needs=["place and route on four seeds"], after_failure=True),
        Step("long top-level runs", f"make -s -f sim/sim.mk BUILD={folder} SIM_JOBS=6 full", cores=6,
             needs=["CI steps"], after_failure=True, show=True),
        Step("release checks", f"make -s -f sim/signoff.mk BUILD={folder} signoff", cores=2,
             needs=["CI steps"], after_failure=True, show=True),
        Step("rate runs at 40 kHz", f"{make} rate", cores=10,
             needs=["long top-level runs"], after_failure=True, show=True),
    ]


if __name__ == "__main__":
    # the release steps need pytest and rumur besides the machine's flow tools
    if subprocess.run(["scripts/install_tools.sh"]).returncode != 0:
        print("full: machine set-up failed, no step run")
        sys.exit(1)
    sys.exit(run(plan(), int(os.environ.get("FULL_JOBS", os.cpu_count() or 1)), "full"))
