import numpy as np
import pytest

from model import cases, queue


@pytest.fixture(scope="module")
def burst():
    return np.array([queue.event_row(event.hits) for event in cases.back_to_back_events()], dtype=np.int64)


def test_running_builder_votes_at_the_close(burst):
    times = queue.simulate(np.zeros(4), burst)["times"]
    assert times["vote_start"][0] == times["close"][0]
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
