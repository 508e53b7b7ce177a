import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/crossings"
ROWS = (CASES / "rows.csv").read_text()
SDF = (CASES / "tile.sdf").read_text()
REQUEST_ROUTE = "bridge.config_request_TRELLIS_FF_Q/Q core.request_sync[0]_TRELLIS_FF_Q/M (2000:2200:2400)"


def crossing_check(tmp_path, rows=ROWS, sdf=SDF):
    (tmp_path / "rows.csv").write_text(rows)
    (tmp_path / "tile.sdf").write_text(sdf)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/crossing_check.py"), str(tmp_path / "tile.sdf"),
                             "--rows", str(tmp_path / "rows.csv"), "--table", str(tmp_path / "crossings.txt")],
                            capture_output=True, text=True, timeout=60)
    table = (tmp_path / "crossings.txt").read_text() if (tmp_path / "crossings.txt").exists() else ""
    return result.returncode, table, result.stdout + result.stderr


def row_line(table, name):
    lines = [line for line in table.splitlines() if f" {name} " in line]
    assert len(lines) == 1, table
    return lines[0].partition(f" {name} ")[2].split()


def test_all_rows_met(tmp_path):
    code, table, output = crossing_check(tmp_path)
    assert code == 0, output
    assert table.splitlines()[-1] == "crossing_check: PASS, 8 rows"
    # launch clock arrival, clock to output and route
    assert row_line(table, "configuration request")[:4] == ["8.00", "4.56", "3.44", "ok"]
    assert row_line(table, "MDIO input")[:4] == ["8.00", "2.90", "5.10", "ok"]
    assert row_line(table, "PLL lock")[:4] == ["8.00", "3.90", "4.10", "ok"]


# a row without a bound reports its figure and does not fail
def test_unbounded_row_reports_its_figure(tmp_path):
    _, table, _ = crossing_check(tmp_path)
    assert row_line(table, "experiment clock")[:4] == ["none", "9.00", "no", "bound"]
    assert "memory" in row_line(table, "snapshot words")
    assert "memory" in row_line(table, "spy read buffer")


# a memory row needs a RAM with a port on each of its clocks
def test_memory_row_on_other_clocks_fails(tmp_path):
    rows = ROWS.replace("spy read buffer,clk_sdram,clk_eth", "spy read buffer,clk_sdram,clk_core")
    code, table, _ = crossing_check(tmp_path, rows=rows)
    assert code == 1
    assert "MISSING" in row_line(table, "spy read buffer")


def test_over_bound_fails(tmp_path):
    sdf = SDF.replace(REQUEST_ROUTE, REQUEST_ROUTE.replace("(2000:2200:2400)", "(6400:6700:7000)"))
    assert sdf != SDF
    code, table, _ = crossing_check(tmp_path, sdf=sdf)
    assert code == 1
    assert row_line(table, "configuration request")[:4] == ["8.00", "9.16", "-1.16", "OVER"]
    assert "row 1, path over its bound:\n     2.160  bridge.config_request_TRELLIS_FF_Q/Q\n     9.160  core.request_sync[0]" in table
    assert table.splitlines()[-1] == "crossing_check: FAIL, 1 over their bound"


def test_row_without_path_fails(tmp_path):
    rows = ROWS + "eye result,sclk_link_l,clk_core,four-phase handshake,core.eye_copy*,2 sclk_link_l + clk_core,46.7,held bus,\n"
    code, table, _ = crossing_check(tmp_path, rows=rows)
    assert code == 1
    assert "MISSING" in row_line(table, "eye result")
    assert table.splitlines()[-1] == "crossing_check: FAIL, 1 without a measured delay"


# a row without a bound still needs its path
def test_unbounded_row_without_path_fails(tmp_path):
    rows = ROWS.replace("clocks.monitor.exp_sync*", "clocks.monitor.exp_seen*")
    code, table, _ = crossing_check(tmp_path, rows=rows)
    assert code == 1
    assert "MISSING" in row_line(table, "experiment clock")
    assert "clk_exp -> clk_eth  clocks.monitor.exp_sync[]" in table


def test_unlisted_crossing_fails(tmp_path):
    rows = "".join(line for line in ROWS.splitlines(keepends=True) if not line.startswith("core ready"))
    code, table, _ = crossing_check(tmp_path, rows=rows)
    assert code == 1
    assert "  clk_core -> clk_eth  bridge.status_sync[]  3.86 ns at bridge.status_sync[0]_TRELLIS_FF_Q/M" in table
    assert table.splitlines()[-1] == "crossing_check: FAIL, 1 unlisted"


# the pattern names the capturing register, so a path of the right clocks into another register is unlisted
def test_other_endpoint_is_unlisted(tmp_path):
    rows = ROWS.replace("core.copy*", "core.copy_held*")
    code, table, _ = crossing_check(tmp_path, rows=rows)
    assert code == 1
    assert "clk_eth -> clk_core  core.copy" in table
    assert "MISSING" in row_line(table, "configuration copy")


def test_bound_other_than_its_periods_fails(tmp_path):
    rows = ROWS.replace("clk_eth + clk_core,21.3", "clk_eth + clk_core,16.0")
    code, _, output = crossing_check(tmp_path, rows=rows)
    assert code == 1
    assert "clk_eth + clk_core is 21.33 ns, not '16.0'" in output


def test_unknown_clock_fails(tmp_path):
    rows = ROWS.replace("sclk_link_r,clk_core,block RAM", "sclk_link_x,clk_core,block RAM")
    code, _, output = crossing_check(tmp_path, rows=rows)
    assert code == 1
    assert "'sclk_link_x' is no clock or source of the list" in output


def test_unnamed_clock_source_fails(tmp_path):
    code, _, output = crossing_check(tmp_path, sdf=SDF.replace("clocks.pll_a/CLKOS", "clocks.pll_x/CLKOS"))
    assert code == 1
    assert "clock source clocks.pll_x/CLKOS is not in the source list" in output


def test_not_an_sdf_fails(tmp_path):
    code, _, output = crossing_check(tmp_path, sdf="routed\n")
    assert code == 1
    assert "is not an SDF file" in output


# the longest matching pattern takes the path, so a synchronizer can have its own row inside a unit
def test_longest_pattern_takes_the_path(tmp_path):
    rows = ROWS + "core unit,clk_eth,clk_core,held,core.*,clk_eth,8.0,unit,\n"
    code, table, output = crossing_check(tmp_path, rows=rows)
    assert code == 1, output
    assert row_line(table, "configuration request")[:4] == ["8.00", "4.56", "3.44", "ok"]
    assert "MISSING" in row_line(table, "core unit")


def test_two_rows_alike_fail(tmp_path):
    rows = ROWS + "request again,clk_eth,clk_core,two-flop level sync,core.request_sync[0]*,clk_eth,8.0,synchronizer input,\n"
    code, _, output = crossing_check(tmp_path, rows=rows)
    assert code == 1
    assert "matches rows 1 and 9 alike" in output


# the place-and-route summary counts a seed whose crossings fail as not met
def seed_folder(folder, crossings_line, report="report.json"):
    sys.path.insert(0, str(ROOT / "scripts"))
    import pnr_summary
    folder.mkdir(parents=True)
    log = "".join(f"Info: Max frequency for clock '{net}': {target + 5:.2f} MHz (PASS at {target:.2f} MHz)\n"
                  for net, target in pnr_summary.clock_table().items())
    (folder / "pnr.log").write_text(log + "Info: Routing complete.\n")
    (folder / "exit_code").write_text("0\n")
    (folder / "hold.txt").write_text("hold_check: PASS\n")
    (folder / "crossings.txt").write_text(crossings_line + "\n")
    (folder / report).write_text("{}\n")


def summary(folder):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/pnr_summary.py"), str(folder), "1", "2", "--committed", "1"],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_summary_counts_crossings(tmp_path):
    seed_folder(tmp_path / "seed1", "crossing_check: PASS, 46 rows")
    seed_folder(tmp_path / "seed2", "crossing_check: FAIL, 1 over their bound", report="report.tmp.json")
    code, output = summary(tmp_path)
    assert code == 1
    assert "  crossings: FAIL, 1 over their bound" in output
    assert "seeds meeting every clock, hold and crossing bound: 1\n" in output


def test_summary_passes_with_crossings_met(tmp_path):
    seed_folder(tmp_path / "seed1", "crossing_check: PASS, 46 rows")
    seed_folder(tmp_path / "seed2", "crossing_check: PASS, 46 rows")
    code, output = summary(tmp_path)
    assert code == 0, output
    assert "seeds meeting every clock, hold and crossing bound: 1 2\n" in output


def test_summary_fails_without_crossing_report(tmp_path):
    seed_folder(tmp_path / "seed1", "crossing_check: PASS, 46 rows")
    seed_folder(tmp_path / "seed2", "")
    (tmp_path / "seed2/crossings.txt").unlink()
    code, output = summary(tmp_path)
    assert code == 1
    assert "problem: seed 2: no crossing report" in output


# the project's own rows, with every bound equal to its clock periods
def test_project_rows_read():
    sys.path.insert(0, str(ROOT / "scripts"))
    import crossing_check
    rows = crossing_check.read_rows(ROOT / "doc/crossings.csv", crossing_check.periods(ROOT / "doc/specification.rst"))
    assert len(rows) >= 40
    assert [row["bound"] for row in rows if row["name"].startswith("eye result")] == [pytest.approx(46.667, abs=0.001)]
