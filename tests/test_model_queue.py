from dataclasses import replace

import numpy as np
import pytest

from model import cases, queue


@pytest.fixture(scope="module")
def burst():
    return np.array([queue.event_row(event.hits) for event in cases.back_to_back_events()], dtype=np.int64)


def test_vote_follows_the_frames_as_they_are_taken(burst):
    stages = queue.Stages()
    times = queue.simulate(np.zeros(4), burst, stages)["times"]
    per_link = burst[0, queue.LINK]
    taken = (stages.frame_overhead + 4 * per_link) * queue.CHAR_CYCLES + stages.receiver_latency
    assert times["vote_start"][0] == pytest.approx(taken[per_link > 0].min())
    last = np.argmax(taken)
    assert times["vote_end"][0] >= taken[last] + per_link[last] * stages.vote_cycles + stages.vote_drain
    assert times["vote_end"][0] >= times["vote_start"][0] + burst[0, queue.KEPT] * stages.vote_cycles
    assert np.all(np.diff(times["done"]) > 0)


def test_adoption_holds_the_first_vote_one_time_out(burst):
    stages = queue.Stages()
    running = queue.simulate(np.zeros(4), burst, stages)
    opening = queue.simulate(np.zeros(4), burst, stages, adopt=True)
    first_frame = (stages.frame_overhead + 4 * burst[0, queue.LINK].min()) * queue.CHAR_CYCLES
    assert opening["times"]["vote_start"][0] == pytest.approx(first_frame + stages.receiver_latency
                                                              + stages.event_timeout)
    assert opening["times"]["close"][0] > opening["times"]["vote_start"][0]
    delay = opening["latency"] - running["latency"]
    assert np.all(delay > 0)
    assert np.all(delay <= delay[0] + 1e-9)


def test_quality_divider_holds_the_results_and_not_the_loop(burst):
    stages = queue.Stages()
    plain = queue.simulate(np.zeros(4), burst, replace(stages, quality_loop=0, quality_fixed=0,
                                                       quality_per_ring=0))
    quality = queue.simulate(np.zeros(4), burst, stages)
    taken = (burst[:, queue.TAKEN] > 0).astype(float)
    earlier = np.cumsum(taken) - taken
    shift = quality["times"]["arbiter_start"] - plain["times"]["arbiter_start"]
    assert np.all(shift <= stages.quality_loop * earlier + 1e-9)
    spread = quality["times"]["result_end"] - quality["times"]["arbiter_end"]
    assert spread == pytest.approx([queue.quality_cycles(stages, r) for r in burst[:, queue.RINGS]])
    assert np.all(quality["latency"] > plain["latency"])


def test_walk_follows_the_specification():
    # flagged cell-planes of 4 and 1 in two tiles, three candidates
    walk = queue.Walk(tokens=5, tiles=2, rows=1, candidates=3, paced=4 + 2)
    assert queue.walk_cycles(queue.Walk(0, 0, 0, 0, 0)) == 16
    assert queue.walk_cycles(walk) == 22 + 6 + 37 + 3 + 1

    # a scan requested as this one ends holds the walk from its fifth cycle for 264 cycles,
    # 17 of them before the walk's first read
    assert queue.walk_cycles(walk, scan_after=0) == 22 + 6 + 264 - 17 + 37 + 3 + 1
