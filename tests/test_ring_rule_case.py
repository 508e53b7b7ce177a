from pathlib import Path

import pytest

from model import cases
from model.tile import Settings

ROOT = Path(__file__).resolve().parent.parent
RULE = ("rank_width", "share_width", "report_threshold")


@pytest.fixture(scope="module")
def case():
    return cases.case_ring_rule(Settings())


def frame_words(case, settings):
    changed = cases.Case(case.name, case.text, events=case.events, settings=settings)
    return [words for _, _, words, _ in cases.expected_frames(changed)]


def test_config_writes_the_ring_rule_registers(case):
    lines = cases.config_lines(case)
    assert {"00000019 00000018", "0000001a 0000000f", "0000001b 0000000a"} <= set(lines)
    assert (ROOT / "tests" / "cases" / "ring_rule" / "config.txt").read_text().split("\n")[:-1] == lines


def test_every_event_differs_at_the_reset_values(case):
    assert [getattr(case.settings, name) for name in RULE] == [24, 15, 10]
    at_case = frame_words(case, case.settings)
    at_reset = frame_words(case, Settings())
    assert len(at_case) == 12
    assert all(a != b for a, b in zip(at_case, at_reset))


@pytest.mark.parametrize("name", RULE)
def test_each_setting_alone_changes_some_events(case, name):
    at_case = frame_words(case, case.settings)
    reverted = frame_words(case, case.settings.with_(**{name: getattr(Settings(), name)}))
    assert sum(a != b for a, b in zip(at_case, reverted)) >= 2
