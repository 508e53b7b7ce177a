import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "host"))
from model import patterns, tables  # noqa: E402
from richctl.tile import read_table  # noqa: E402


def test_default_tables(tmp_path):
    assert tables.main(["--map", str(tmp_path / "map.txt"), "--patterns", str(tmp_path / "patterns.txt")]) == 0
    channel_map = read_table(tmp_path / "map.txt")
    assert channel_map == [(0x1000 + a, 0x1000 | a) for a in range(4096)]
    entries = read_table(tmp_path / "patterns.txt")
    assert len(entries) == 2064
    assert entries[:4] == [(0x20, 8), (0x28, patterns.vote_cycles(8)), (0x21, 9), (0x29, patterns.vote_cycles(9))]
    assert [value for _, value in entries[16:]] == patterns.default_patterns()
    assert [address for address, _ in entries[16:]] == list(range(0x2000, 0x2800))


def test_case_tables_match_its_configuration(tmp_path):
    assert tables.main(["--case", "radii_9_16", "--patterns", str(tmp_path / "patterns.txt")]) == 0
    config = set(read_table(ROOT / "tests" / "cases" / "radii_9_16" / "config.txt"))
    assert set(read_table(tmp_path / "patterns.txt")) <= config


def test_case_map_matches_its_configuration(tmp_path):
    assert tables.main(["--case", "map_window", "--map", str(tmp_path / "map.txt")]) == 0
    channel_map = dict(read_table(tmp_path / "map.txt"))
    changed = [(a, v) for a, v in read_table(ROOT / "tests" / "cases" / "map_window" / "config.txt") if a >= 0x1000]
    assert changed and all(channel_map[a] == v for a, v in changed)


def test_unknown_case_and_bad_radii(tmp_path):
    assert tables.main(["--case", "no_such_case", "--map", str(tmp_path / "m.txt")]) == 1
    assert tables.main(["--radii", "8", "8", "9", "10", "11", "12", "13", "14", "--patterns", str(tmp_path / "p.txt")]) == 1
