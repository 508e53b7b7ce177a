import filecmp
from pathlib import Path

import pytest

from model import cases, linkcode
from model.tile import Settings

ROOT = Path(__file__).resolve().parent.parent
COMMITTED = ROOT / "tests" / "cases"


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    for case in cases.build_cases():
        cases.write_case(case, out)
    return out


def test_cases_reproduce_committed_files(regenerated):
    names = sorted(p.name for p in regenerated.iterdir())
    assert names == sorted(case.name for case in cases.build_cases())
    for name in names:
        assert (COMMITTED / name).is_dir(), f"{name} is not committed"
        files = sorted(p.name for p in (regenerated / name).iterdir())
        assert files == sorted(p.name for p in (COMMITTED / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(regenerated / name, COMMITTED / name, files, shallow=False)
        assert mismatch == [] and errors == [], f"{name}: {mismatch + errors}"


def read_codes(path):
    return [int(line, 16) for line in path.read_text().split()]


@pytest.mark.parametrize("case", cases.build_cases(), ids=lambda c: c.name)
def test_streams_carry_the_frames(case, regenerated):
    folder = regenerated / case.name
    lengths = set()
    for link in range(8):
        codes = read_codes(folder / f"link{link}.txt")
        lengths.add(len(codes))
        assert all(code < 1024 for code in codes)
        assert all(code in (0x0FA, 0x305) for code in codes[:200])
        received = linkcode.parse_link_stream(codes)
        sent = [(e.number, e.links[link]) for e in case.events
                if e.links[link] is not None and e.links[link].fault != "silent"]
        assert len(received) == len(sent)
        for (status, number, words), (expected_number, frame) in zip(received, sent):
            if frame.fault == "code":
                assert status == "code"
            elif frame.fault in ("crc", "length"):
                assert status == frame.fault
            else:
                assert (status, number, words) == ("good", expected_number, frame.hit_words)
    assert len(lengths) == 1


def test_expected_file_format(regenerated):
    for folder in regenerated.iterdir():
        lines = (folder / "expected.txt").read_text().splitlines()
        assert lines and lines[0].startswith("frame ")
        for line in lines:
            fields = line.split()
            if fields[0] == "frame":
                assert len(fields) == 3 and len(fields[1]) == 4 and fields[2] in ("full", "header")
            else:
                assert len(fields) == 1 and len(fields[0]) == 16
                int(fields[0], 16)
        for line in (folder / "config.txt").read_text().splitlines():
            address, data = line.split("#")[0].split()
            assert len(address) == 8 and len(data) == 8
        assert (folder / "case.txt").read_text().strip()


def test_ring_rule_registers_written_off_their_defaults():
    default = cases.Case("default", "", settings=Settings())
    assert not [line for line in cases.config_lines(default) if line[:8] in ("00000019", "0000001a", "0000001b")]
    wide = cases.Case("wide", "", settings=Settings().with_(share_width=15))
    lines = cases.config_lines(wide)
    assert {"00000019 00000010", "0000001a 0000000f", "0000001b 00000008"} <= set(lines)
    with pytest.raises(ValueError):
        cases.config_lines(cases.Case("outside", "", settings=Settings().with_(share_width=16)))
