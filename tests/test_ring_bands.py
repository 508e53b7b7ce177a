import filecmp
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
FOLDER = ROOT / "tests" / "cases" / "ring_bands"
sys.path.insert(0, str(FOLDER))

import bands  # noqa: E402
from model import tile  # noqa: E402


def made(name, event_name):
    settings, events = bands.built(name)
    return settings, next(event for event in events if event[0] == event_name)


@pytest.mark.parametrize("name", list(bands.SETS))
def test_vectors_reproduce_committed_files(name, tmp_path):
    bands.write(name, tmp_path)
    files = sorted(p.name for p in (tmp_path / name).iterdir())
    assert files == sorted(p.name for p in (FOLDER / name).iterdir())
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, FOLDER / name, files, shallow=False)
    assert mismatch == [] and errors == []


@pytest.mark.parametrize("name", list(bands.SETS))
def test_settings_lines_carry_the_ring_rule(name):
    settings, _ = bands.built(name)
    lines = [int(line, 16) for line in (FOLDER / name / "settings.txt").read_text().split()]
    assert lines[:2] == [settings.ring_threshold, settings.strip_width]
    rule = [settings.rank_width, settings.share_width, settings.report_threshold]
    if rule == [16, 12, 8]:
        assert len(lines) == 4
    else:
        assert len(lines) == 9 and lines[6:] == rule and lines[5] >= len(bands.built(name)[1])


def test_sharing_band_1_holds_both_ends():
    settings, (_, hits, candidates) = made("share_1", "share_1_r16_16")
    circle = (513, 512, 16)
    squares = {bands.square(h, circle) for h in hits}
    assert {15 ** 2, 17 ** 2} <= squares
    assert any(s < 15 ** 2 for s in squares) and any(s > 17 ** 2 for s in squares)
    rings = tile.arbitrate(candidates, hits, settings)
    assert [r.count for r in rings] == [sum(1 for h in hits if bands.inside(h, circle, 1))]


def test_sharing_band_1_at_the_largest_radius_reaches_two_to_the_twentieth():
    settings, (_, hits, candidates) = made("share_1", "share_1_r16_1023")
    circle = (1023, 0, 1023)
    assert (1023 + 1) ** 2 == 2 ** 20
    assert any(1023 ** 2 < bands.square(h, circle) <= 2 ** 20 for h in hits if bands.inside(h, circle, 1))
    assert any(not bands.inside(h, circle, 1) for h in hits)


def test_largest_quotient_at_sharing_band_15():
    settings, (_, hits, candidates) = made("share_15", "share_15_r16_1")
    [ring] = tile.arbitrate(candidates, hits, settings)
    total = sum(abs(bands.error(h, (512, 512, 1))) for h in hits)
    assert ring.count == 128 and total == 128 * 255
    assert 16 * total // (ring.r16 * ring.count) == 4080 < 2 ** 12
    assert ring.quality == 2040
    # a band of 12 holds none of these hits
    assert tile.arbitrate(candidates, hits, settings.with_(share_width=12)) == []


@pytest.mark.parametrize("name", ["rank_1", "rank_63"])
def test_rank_band_ends_decide_the_order(name):
    settings, events = bands.built(name)
    orders = [[r.plane for r in tile.arbitrate(candidates, hits, settings)] for _, hits, candidates in events]
    assert orders == [[1, 2], [2, 1]]
    default = settings.with_(rank_width=16)
    assert any([r.plane for r in tile.arbitrate(candidates, hits, default)] != order
               for (_, hits, candidates), order in zip(events, orders))


def test_report_threshold_1_drops_the_emptied_ring():
    settings, (_, hits, candidates) = made("report_1", "report_1_emptied")
    trace = []
    rings = tile.arbitrate(candidates, hits, settings, trace)
    # ring A (plane 1) is taken first and keeps no member after the sharing
    assert trace[0][1].plane == 1
    everything = tile.compete(tile.np.array(hits).reshape(-1, 2),
                              [tile.Ring(t[1].x16, t[1].y16, t[1].r16, t[0], t[1].plane)
                               for t in trace if t[0] >= settings.ring_threshold], settings.share_width)
    assert [(r.plane, r.count, r.quality) for r in everything if r.count == 0] == [(1, 0, 65535)]
    assert 1 not in [r.plane for r in rings]
    assert [r.count for r in rings if r.plane == 4] == [1]


def test_report_threshold_128():
    settings, events = bands.built("report_128")
    counts = [[r.count for r in tile.arbitrate(candidates, hits, settings)] for _, hits, candidates in events]
    assert counts == [[128], []]


def test_largest_sharing_event_of_the_specification():
    _, hits, candidates = bands.largest_sharing_event()
    narrow = bands.SETS["sharing_12"][0]
    wide = bands.SETS["sharing_15"][0]
    assert len(hits) == 128 and len(candidates) == 8
    assert all(bands.square(h, (512, 512, 160)) == 29952 for h in hits)
    trace = []
    assert tile.arbitrate(candidates, hits, narrow, trace) == []
    assert [t[0] for t in trace] == [128] * 8
    [ring] = tile.arbitrate(candidates, hits, wide)
    assert (ring.plane, ring.count, ring.quality) == (0, 128, 218)
    beats = sum(bands.inside(h, (c.x16, c.y16, c.r16), 15) for h in hits for c in candidates)
    assert beats == 1024
