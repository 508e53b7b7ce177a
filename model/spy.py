import argparse
import sys

from model import cases
from model.tile import LINKS


def record_header(link, number, count):
    return 0xA << 28 | link << 24 | (number & 0xFFFF) << 8 | count


def records(case):
    """Spy records of the frames that the builder takes, event by event and by link
    within an event. The tile copies the frames of one event in the order in which they
    reach the builder, so only the order of the events is fixed."""
    result = []
    for event, delivered in zip(case.events, cases.delivered_frames(case)):
        for link in range(LINKS):
            frame = delivered[link]
            if frame is not None:
                result.append([record_header(link, event.number, len(frame.hit_words))] + list(frame.hit_words))
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="spy records of a test case, one record a line")
    parser.add_argument("case")
    args = parser.parse_args(argv)
    found = [case for case in cases.build_cases() if case.name == args.case]
    if not found:
        print(f"spy: no case named {args.case}", file=sys.stderr)
        return 2
    for record in records(found[0]):
        print(" ".join(f"{word:08x}" for word in record))
    return 0


if __name__ == "__main__":
    sys.exit(main())
