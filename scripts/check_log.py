#!/usr/bin/env python3
"""Fail on the log lines of a flow stage that must never pass unnoticed."""
import re
import sys
from pathlib import Path

RULES = {
    "synth": [
        (r"^ERROR", "error"),
        (r"Driver-driver conflict", "two drivers on one net"),
        (r"is used but has no driver", "undriven net"),
        (r"Replacing memory .* with list of registers", "memory mapped to registers"),
        (r"found logic loop", "combinational loop"),
    ],
    "pack": [
        (r"^ERROR", "error"),
        (r"IO '.*' is unconstrained", "unconstrained port"),
        (r"(?i)ignoring clock constraint", "clock constraint not applied"),
        (r"(?i)unknown net|net .* not found", "constraint names an unknown net"),
    ],
}
REQUIRED = {
    "synth": r"End of script",
    "pack": r"Info: Packing",
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in RULES:
        sys.exit("usage: check_log.py synth|pack LOG")
    stage, log = sys.argv[1], Path(sys.argv[2])
    if not log.is_file():
        sys.exit(f"check_log: {log} missing")
    text = log.read_text(errors="replace")
    if not re.search(REQUIRED[stage], text, re.M):
        sys.exit(f"check_log: {log} is incomplete (no '{REQUIRED[stage]}')")
    failures = []
    for line in text.splitlines():
        for pattern, reason in RULES[stage]:
            if re.search(pattern, line):
                failures.append(f"{reason}: {line.strip()}")
    if failures:
        print("\n".join(failures[:40]))
        sys.exit(f"check_log: {len(failures)} problem lines in {log}")


if __name__ == "__main__":
    main()
