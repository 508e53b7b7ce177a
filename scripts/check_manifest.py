#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE_FLAGS = {"--12k", "--25k", "--45k", "--85k", "--um-25k", "--um-45k", "--um-85k",
                "--um5g-25k", "--um5g-45k", "--um5g-85k"}


def read_manifest(path):
    manifest = {"forbid": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in ("device", "package", "speed", "forbid"):
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        if words[0] == "forbid":
            manifest["forbid"].append(words[1])
        elif words[0] in manifest:
            raise ValueError(f"{path}:{number}: {words[0]} given twice")
        else:
            manifest[words[0]] = words[1]
    for key in ("device", "package", "speed"):
        if key not in manifest:
            raise ValueError(f"{path}: no {key} line")
    if manifest["device"] not in DEVICE_FLAGS:
        raise ValueError(f"{path}: unknown device flag {manifest['device']}")
    return manifest


def option_values(words, name):
    values = []
    for index, word in enumerate(words):
        if word == name:
            values.append(words[index + 1] if index + 1 < len(words) else None)
        elif word.startswith(name + "="):
            values.append(word.split("=", 1)[1])
    return values


def check_command(command, manifest, where):
    errors = []
    words = shlex.split(command)
    devices = [word for word in words if word in DEVICE_FLAGS]
    if devices != [manifest["device"]]:
        errors.append(f"{where}: device arguments {devices or 'none'}, the manifest says {manifest['device']}")
    for key in ("package", "speed"):
        values = option_values(words, "--" + key)
        if values != [manifest[key]]:
            errors.append(f"{where}: --{key} {values or 'missing'}, the manifest says {manifest[key]}")
    for flag in manifest["forbid"]:
        if any(word == flag or word.startswith(flag + "=") for word in words):
            errors.append(f"{where}: forbidden option {flag}")
    return errors


def makefile_commands(path):
    variables = {}
    recipes = []
    logical = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        logical.append(pending + line)
        pending = ""
    for line in logical:
        if line.startswith("\t"):
            recipes.append(line.strip())
            continue
        match = re.match(r"^\s*(?:export\s+|override\s+)?([A-Za-z_][\w.]*)\s*(\?=|:=|::=|\+=|=)\s*(.*)$", line)
        if match:
            name, operator, value = match[1], match[2], match[3].split("#")[0].strip()
            if operator == "+=":
                variables[name] = (variables.get(name, "") + " " + value).strip()
            elif operator == "?=":
                variables.setdefault(name, value)
            else:
                variables[name] = value

    def expand(text, depth=0):
        if depth > 20:
            raise ValueError(f"{path}: variable expansion does not terminate")
        expanded = re.sub(r"\$[({](\w+)[)}]", lambda m: variables.get(m[1], ""), text)
        return expanded if expanded == text else expand(expanded, depth + 1)

    commands = []
    for recipe in recipes:
        command = expand(recipe).lstrip("@-+ ")
        if re.search(r"(^|[\s/])nextpnr-ecp5(\s|$)", command):
            commands.append(command)
    return commands


def main():
    argv = sys.argv[1:]
    device_args = None
    if "--" in argv:
        split = argv.index("--")
        argv, device_args = argv[:split], argv[split + 1:]
    parser = argparse.ArgumentParser(description="check nextpnr device arguments against the flow manifest",
                                     usage="%(prog)s [manifest] (--command CMD | --makefile FILE | -- ARGS...)")
    parser.add_argument("manifest_file", nargs="?", help="manifest (default flow/manifest.txt)")
    parser.add_argument("--manifest")
    parser.add_argument("--command", help="one nextpnr-ecp5 command line")
    parser.add_argument("--makefile", help="Makefile whose nextpnr-ecp5 recipes are checked")
    args = parser.parse_args(argv)
    manifest_path = args.manifest or args.manifest_file or str(ROOT / "flow/manifest.txt")
    sources = [source for source in (args.command, args.makefile, device_args) if source is not None]
    if len(sources) != 1:
        print("check_manifest: FAIL: give exactly one of --command, --makefile or -- ARGS")
        return 1

    try:
        manifest = read_manifest(manifest_path)
        if args.command is not None:
            commands = [("command", args.command)]
        elif device_args is not None:
            commands = [("arguments", shlex.join(device_args))]
        else:
            found = makefile_commands(args.makefile)
            if not found:
                raise ValueError(f"{args.makefile}: no nextpnr-ecp5 recipe found")
            commands = [(f"{args.makefile} recipe {index + 1}", command) for index, command in enumerate(found)]
    except (OSError, ValueError) as error:
        print(f"check_manifest: FAIL: {error}")
        return 1

    errors = []
    for where, command in commands:
        errors += check_command(command, manifest, where)
    for error in errors:
        print(f"check_manifest: {error}")
    if errors:
        print(f"check_manifest: FAIL: {len(errors)} error(s)")
        return 1
    print(f"check_manifest: PASS: {len(commands)} nextpnr-ecp5 command(s) use "
          f"{manifest['device']} --package {manifest['package']} --speed {manifest['speed']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
