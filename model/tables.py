import argparse
import sys
from pathlib import Path

from model import patterns

REG_RADIUS = 0x20
REG_VOTE_CYCLES = 0x28
REG_MAP = 0x1000
REG_PATTERN = 0x2000


def map_lines(channel_map):
    return [f"{REG_MAP + address:08x} {entry:08x}" for address, entry in enumerate(channel_map)]


def pattern_lines(radii):
    lines = []
    for plane, radius in enumerate(radii):
        lines.append(f"{REG_RADIUS + plane:08x} {radius:08x}")
        lines.append(f"{REG_VOTE_CYCLES + plane:08x} {patterns.vote_cycles(radius):08x}")
    lines += [f"{REG_PATTERN + index:08x} {entry:08x}" for index, entry in enumerate(patterns.default_patterns(radii))]
    return lines


def case_tables(name):
    # the case builders need numpy, so they are imported only for a case
    from model import cases
    from model.tile import Settings

    for builder in cases.BUILDERS:
        case = builder(Settings())
        if case.name == name:
            return case.channel_map or patterns.default_map(), tuple(case.settings.radii)
    raise KeyError(name)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the channel map and pattern tables that richctl loads")
    parser.add_argument("--map", type=Path, help="channel map table")
    parser.add_argument("--patterns", type=Path, help="radius, vote-cycle and pattern table")
    parser.add_argument("--case", help="tables of this test case instead of the defaults")
    parser.add_argument("--radii", type=int, nargs=patterns.PLANES)
    args = parser.parse_args(argv)
    if not args.map and not args.patterns:
        parser.error("give --map, --patterns or both")

    channel_map, radii = patterns.default_map(), patterns.DEFAULT_RADII
    if args.case:
        try:
            channel_map, radii = case_tables(args.case)
        except KeyError:
            print(f"tables: no test case '{args.case}'", file=sys.stderr)
            return 1
    if args.radii:
        radii = tuple(args.radii)
    problems = patterns.check_radii(radii)
    if problems:
        for problem in problems:
            print(f"tables: {problem}", file=sys.stderr)
        return 1

    if args.map:
        args.map.write_text("\n".join(map_lines(channel_map)) + "\n")
        print(f"tables: {args.map}, {len(channel_map)} map entries")
    if args.patterns:
        lines = pattern_lines(radii)
        args.patterns.write_text("\n".join(lines) + "\n")
        print(f"tables: {args.patterns}, radii {' '.join(map(str, radii))}, {len(lines)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
