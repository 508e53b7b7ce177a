#!/usr/bin/env python3
"""Expected decode_table outputs for all 1024 code groups, from the link code model's encoder."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import linkcode  # noqa: E402

DISPARITIES = (linkcode.RD_MINUS, linkcode.RD_PLUS)


def valid_groups():
    """Character and running disparity after it, for every code group of each running disparity."""
    groups = [{}, {}]
    characters = [(byte, False) for byte in range(256)] + [(byte, True) for byte in sorted(linkcode.K_CODES)]
    for index, rd in enumerate(DISPARITIES):
        for byte, k in characters:
            code, after = linkcode.encode(byte, rd, k)
            if code in groups[index] and groups[index][code][:2] != (byte, k):
                raise SystemExit(f"code {code:010b} encodes two characters")
            groups[index][code] = (byte, k, after)
    return groups


def expected(code, groups):
    """Entry {code_error, disparity_error, disparity_out, k, data} for one code group."""
    known = [group.get(code) for group in groups]
    character = next((entry for entry in known if entry), None)
    if character and all(known) and known[0][:2] != known[1][:2]:
        raise SystemExit(f"code {code:010b} decodes differently per running disparity")

    code_error = disparity_error = disparity_out = 0
    for index, rd in enumerate(DISPARITIES):
        if character is None:
            code_error |= 1 << index
            ones = linkcode.ones(code, 10)
            positive = ones > 5 or (ones == 5 and rd == linkcode.RD_PLUS)
        else:
            entry = known[index] or known[1 - index]
            if known[index] is None:
                disparity_error |= 1 << index
            positive = entry[2] == linkcode.RD_PLUS

            # the model's decoder must agree on valid groups
            byte, k, error, after = linkcode.decode(code, rd)
            if (byte, k, after) != entry[:2] + (entry[2],) or (error is None) != (known[index] is not None):
                raise SystemExit(f"model decoder disagrees on {code:010b} at running disparity {rd}")
        disparity_out |= int(positive) << index

    byte, k = character[:2] if character else (0, False)
    return code_error << 13 | disparity_error << 11 | disparity_out << 9 | int(k) << 8 | byte


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: decode_table_vectors.py OUTPUT_DIRECTORY")
    groups = valid_groups()
    table = [expected(code, groups) for code in range(1024)]
    directory = Path(sys.argv[1])
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "decode_table.hex").write_text("".join(f"{entry:04x}\n" for entry in table))
    valid = sum(1 for entry in table if not entry >> 13)
    print(f"{valid} valid code groups, {sum(len(group) for group in groups)} characters by disparity")


if __name__ == "__main__":
    main()
