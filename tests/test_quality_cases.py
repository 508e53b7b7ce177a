import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "sim" / "tb" / "vectors"))

import quality_vectors as reference  # noqa: E402
from model import tile  # noqa: E402


def all_cases():
    before, after = reference.limits_set()
    return reference.directed_cases() + before + after


def test_worked_values():
    # the moved hit of the design review: 20 over the final members, 35 with the moved error
    assert reference.quality(4000, 160, 10) == 20
    assert reference.quality(4000 + 3000, 160, 10) == 35
    assert reference.quality(0, 160, 12) == 0
    assert reference.quality(4100, 160, 10) == 21
    assert reference.quality(3689, 160, 9) == 20
    assert reference.quality(3713, 161, 9) == 20 and (16 * 3713 + 161 * 9 + 1) // (2 * 161 * 9) == 21
    assert reference.quality(1024, 0, 8) == 65535

    # largest sum: 128 members at |e| = (496 + 12)^2 - 496^2
    largest = (496 + 12) ** 2 - 496 ** 2
    assert largest == 12048
    total = 128 * largest
    assert total < 2 ** 21 and 16 * total + 496 * 128 < 2 ** 25 and 2 * 496 * 128 < 2 ** 17
    assert reference.quality(total, 496, 128) == 194


@pytest.mark.parametrize("case", all_cases(), ids=lambda case: case.name)
def test_model_takes_the_same_rings(case):
    rings = reference.check(case)
    candidates = [tile.Candidate(c.plane, c.x, c.y, c.count, c.x16, c.y16, c.r16) for c in case.candidates]
    modelled = tile.arbitrate(candidates, case.hits, tile.Settings())
    assert [(r.x16, r.y16, r.r16, r.count, r.plane) for r in modelled] == [
        (r.candidate.x16, r.candidate.y16, r.candidate.r16, r.count, r.candidate.plane) for r in rings]


@pytest.mark.parametrize("case", all_cases(), ids=lambda case: case.name)
def test_model_words_equal_the_reference(case):
    candidates = [tile.Candidate(c.plane, c.x, c.y, c.count, c.x16, c.y16, c.r16) for c in case.candidates]
    modelled = tile.arbitrate(candidates, case.hits, tile.Settings())
    assert [ring.word() for ring in modelled] == [ring.word() for ring in reference.check(case)]


def test_worked_examples_of_the_specification():
    folder = Path(__file__).resolve().parent / "cases" / "quality"
    settings = [int(line, 16) for line in (folder / "settings.txt").read_text().split()]
    hits = [int(line, 16) for line in (folder / "hits.txt").read_text().split()]
    beats = [int(line, 16) for line in (folder / "candidates.txt").read_text().split()]
    words = [int(line, 16) for line in (folder / "expected.txt").read_text().split()]
    events = []
    while hits:
        end = next(k for k, hit in enumerate(hits) if hit >> 13 & 1) + 1
        event_hits = [(hit & 63, hit >> 6 & 63) for hit in hits[:end] if not hit >> 12 & 1]
        hits = hits[end:]
        end = next(k for k, beat in enumerate(beats) if beat >> 56 & 1) + 1
        candidates = [reference.Candidate(b >> 52 & 7, b >> 46 & 63, b >> 40 & 63, b >> 32 & 255,
                                          b >> 20 & 1023, b >> 10 & 1023, b & 1023)
                      for b in beats[:end] if not b >> 55 & 1]
        beats = beats[end:]
        end = next(k for k, word in enumerate(words) if word >> 64 & 1) + 1
        expected = [word & (2 ** 64 - 1) for word in words[1:end]]
        words = words[end:]
        rings = reference.arbitrate(candidates, event_hits, settings[0], settings[1])
        events.append(([ring.word() for ring in rings], expected))
    assert len(events) == 7
    for got, expected in events:
        assert got == expected
