#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changed.

Make compares dates, and a fresh checkout gives every file a new date, so each stage
depends on a stamp that holds a digest of its inputs' content and of the tool versions.
"""
import hashlib
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP [--tool COMMAND]... FILE...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    arguments = sys.argv[2:]
    index = 0
    while index < len(arguments):
        if arguments[index] == "--tool":
            command = arguments[index + 1]
            result = subprocess.run(command, shell=True, capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"stamp.py: '{command}' failed")
            digest.update(command.encode() + result.stdout.encode())
            index += 2
            continue
        path = Path(arguments[index])
        if not path.is_file():
            sys.exit(f"stamp.py: input {path} missing")
        digest.update(str(path).encode() + b"\0" + path.read_bytes())
        index += 1
    value = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
