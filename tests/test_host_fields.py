import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "host"))
from richctl.tile import Eye, decode_eye, decode_status, mdio_command, read_table, register_address  # noqa: E402


def test_eye_fields():
    value = 1 << 31 | 1 << 29 | 41 << 21 | 78 << 14 | 38 << 7 | 58
    assert decode_eye(value) == Eye(True, 1, 41, 38, 78, 58)
    assert decode_eye(2 << 29) == Eye(False, 2, 0, 0, 0, 0)
    assert decode_eye(128 << 21 | 3 << 29).good_taps == 128
    assert decode_eye(3 << 29).outcome_name == "comma"


def test_status_fields():
    status = decode_status(0x0003FF7B, control=1)
    assert status.run and status.core_ready and status.clock_good and not status.substitute
    assert status.pll_lock == (True,) * 4
    assert status.link_up == (True,) * 8
    assert status.link_active == (True, True) + (False,) * 6


def test_mdio_command_fields():
    assert mdio_command(2, 1, 2) == 0x08220000
    assert mdio_command(1, 31, 0, 0x1340) == 0x07E01340
    with pytest.raises(ValueError):
        mdio_command(2, 32, 0)


def test_register_names_and_numbers():
    assert register_address("LINK_EYE[3]") == 0x16B
    assert register_address("0x0201") == 0x201
    assert register_address("513") == 513
    assert register_address(7) == 7


def test_table_file(tmp_path):
    path = tmp_path / "table.txt"
    path.write_text("# map\n00001000 00001000\n\n0x1001 0x0  # invalid channel\n")
    assert read_table(path) == [(0x1000, 0x1000), (0x1001, 0)]
    path.write_text("00001000 00001000\n00001001\n")
    with pytest.raises(ValueError, match=":2:"):
        read_table(path)
    path.write_text("00001000 1000g\n")
    with pytest.raises(ValueError):
        read_table(path)


def test_case_configuration_is_a_table():
    entries = read_table(ROOT / "tests" / "cases" / "map_window" / "config.txt")
    assert (0x16, 0x40103FF0) in entries
