import argparse
import random
import signal
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from responder import Impairment, Responder, Tile, frame_record  # noqa: E402


def records(seed, count):
    generator = random.Random(seed)
    for event in range(count):
        link = generator.randrange(8)
        hits = [link << 29 | generator.randrange(512) << 20 | generator.randrange(1 << 16)
                for _ in range(generator.randrange(1, 9))]
        yield frame_record(link, event, hits)


def main():
    parser = argparse.ArgumentParser(prog="python3 tests/responder")
    parser.add_argument("--port", type=int, default=50200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drop", type=float, default=0.0)
    parser.add_argument("--duplicate", type=float, default=0.0)
    parser.add_argument("--reorder", type=float, default=0.0)
    parser.add_argument("--records", type=int, default=0, help="frame records for the spy writer")
    parser.add_argument("--rate", type=float, help="spy writer rate in 32-bit words per second")
    arguments = parser.parse_args()

    impairment = Impairment(arguments.drop, arguments.duplicate, arguments.reorder)
    responder = Responder(Tile(), port=arguments.port, seed=arguments.seed, requests=impairment,
                          replies=impairment)
    responder.tile.spy.feed(records(arguments.seed, arguments.records), arguments.rate)
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(0))
    print(f"responder on {responder.address[0]} port {responder.port}", flush=True)
    with responder:
        try:
            while True:
                time.sleep(1)
        except (KeyboardInterrupt, SystemExit):
            pass
    for name, value in sorted(responder.stats.items()):
        print(f"{name:24} {value}")


if __name__ == "__main__":
    main()
