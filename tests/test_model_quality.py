import filecmp
import importlib.util
from pathlib import Path

import numpy as np
import pytest

from model import cases, tile
from model.tile import Ring, Settings, Tile

ROOT = Path(__file__).resolve().parent.parent
VECTORS = ROOT / "tests" / "cases" / "quality"

spec = importlib.util.spec_from_file_location("quality_examples", VECTORS / "examples.py")
examples = importlib.util.module_from_spec(spec)
spec.loader.exec_module(examples)


def error(hit, ring):
    return (16 * hit[0] - ring.x16) ** 2 + (16 * hit[1] - ring.y16) ** 2 - ring.r16 ** 2


def test_twelve_hits_on_the_circle_give_zero():
    hits = examples.exact_twelve()
    rings, _ = tile.find_rings(hits, Settings())
    assert [(r.x16, r.y16, r.r16, r.count, r.quality) for r in rings] == [(512, 512, 160, 12, 0)]
    frames = [tile.Frame(words) for words in cases.board_words(hits, [0x4000] * len(hits))]
    _, _, words = Tile(Settings()).run_event(1, frames)
    assert len(words) == 3 and words[1] & 0xFFFF == 0 and words[1] >> 26 & 0xFF == 12


def test_quality_follows_the_final_owner():
    hits = examples.moved_hit()
    first, second = (Ring(*circle, 0, 0) for circle in examples.EXAMPLES[2][2])
    shared = examples.SHARED_HIT
    assert (error(shared, first), error(shared, second)) == (-3000, 400)

    a, b = tile.compete(np.array(hits), [first, second], 12, "raw")
    assert (a.count, a.quality) == (10, 20)
    owned = [h for h in hits if h != shared and tile.band_mask(np.array([h]), *examples.EXAMPLES[2][2][0], 12)[0]]
    assert sum(abs(error(h, first)) for h in owned) == 4000

    # the sum kept beside the provisional owner would still hold the moved hit
    assert tile.quality(4000 + 3000, 10, 160) == 35
    assert (b.count, b.quality) == (10, 32)


def test_rounding_tie_goes_up():
    assert tile.quality(100, 10, 160) == 1
    assert tile.quality(99, 10, 160) == 0
    assert tile.quality(300, 10, 160) == 2
    ring, = tile.compete(np.array(examples.rounding_tie()), [Ring(512, 514, 160, 0, 1)], 12, "raw")
    assert 16 * 1680 == 21 * 160 * 8
    assert (ring.count, ring.quality) == (8, 11)


def test_saturation():
    assert tile.quality(8191, 1, 1) == 65528
    assert tile.quality(8192, 1, 1) == 65535
    assert tile.quality(2 ** 21 - 1, 1, 1) == 65535
    assert tile.quality(0, 8, 0) == 65535
    ring, = tile.compete(np.array([(32, 32)] * 8), [Ring(512, 512, 0, 0, 0)], 12, "raw")
    assert (ring.count, ring.quality) == (8, 65535)


def test_largest_sum_fits_the_widths():
    hits = examples.largest_sum()
    ring, = tile.compete(np.array(hits), [Ring(500, 512, 496, 0, 7)], 12, "raw")
    largest_error = 24 * 496 + 144
    assert error(hits[0], ring) == largest_error == 12048
    total = tile.MAX_HITS * largest_error
    dividend = 16 * total + 496 * tile.MAX_HITS
    divisor = 2 * 496 * tile.MAX_HITS
    assert (total, dividend, divisor) == (1542144, 24737792, 126976)
    assert (largest_error.bit_length(), total.bit_length(), dividend.bit_length(), divisor.bit_length()) == (14, 21, 25, 17)
    assert (ring.count, ring.quality) == (128, 194)


def test_quotient_bound_inside_the_band():
    worst = {}
    for r16 in range(1, 497):
        worst[r16] = max(tile.quality(n * (24 * r16 + 144), n, r16) for n in (1, 7, 8, 100, 128))
    assert max(worst.values()) == worst[1] == 1344
    assert max(q for r16, q in worst.items() if r16 >= 32) == worst[32] == 228
    assert worst[496] == 194


@pytest.mark.parametrize("example", examples.EXAMPLES, ids=lambda e: e[0])
def test_worked_examples(example):
    name, make, circles, worked = example
    rings = examples.check(name, make(), circles, worked)
    assert [r.quality for r in rings] == [q for _, _, q in worked]


def test_vectors_reproduce_committed_files(tmp_path):
    examples.write(tmp_path)
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names == ["candidates.txt", "events.txt", "expected.txt", "hits.txt", "settings.txt", "sizes.txt"]
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, VECTORS, names, shallow=False)
    assert mismatch == [] and errors == []
