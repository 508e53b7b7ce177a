import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "init_check.py"

MODULE = """
module top (input logic clock, input logic reset, input logic clear, input logic [3:0] data,
            output logic [3:0] out);
  logic [3:0] plain{plain};
  logic [3:0] counted{counted};
  logic [3:0] held;

  always_ff @(posedge clock) plain <= data;

  always_ff @(posedge clock)
    if (reset) counted <= 4'd9;
    else counted <= counted + data;

  always_ff @(posedge clock or posedge clear)
    if (clear) held <= '0;
    else held <= data;

  assign out = plain ^ counted ^ held;
endmodule
"""


def run(tmp_path, plain, counted):
    source = tmp_path / "top.sv"
    source.write_text(MODULE.format(plain=plain, counted=counted))
    return subprocess.run([sys.executable, str(SCRIPT), "--top", "top", "--out", str(tmp_path / "out"), str(source)],
                          capture_output=True, text=True, timeout=300)


def test_every_value_given_passes(tmp_path):
    result = run(tmp_path, " = '0", " = 4'd9")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 without an initial value" in result.stdout


def test_register_without_value_fails(tmp_path):
    result = run(tmp_path, "", " = 4'd9")
    assert result.returncode != 0
    assert "FAIL plain: 4 of 4 bits without an initial value" in result.stdout


def test_value_other_than_reset_fails(tmp_path):
    result = run(tmp_path, " = '0", " = '0")
    assert result.returncode != 0
    assert "FAIL counted: initial value 0000, its set or reset gives 1001" in result.stdout


def test_missing_source_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--top", "top", "--out", str(tmp_path / "out"),
                             str(tmp_path / "none.sv")], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "missing" in result.stderr


ARRAY = """
module top (input logic clock, input logic reset, input logic [1:0] address, input logic [3:0] data,
            output logic [3:0] out = '0);
  logic [3:0] words [4];
{initial}
  always_ff @(posedge clock)
    if (reset) for (int i = 0; i < 4; i++) words[i] <= 4'(i);
    else words[address] <= data;

  always_ff @(posedge clock) out <= words[0] ^ words[1] ^ words[2] ^ words[3];
endmodule
"""

# the lines of a synthesis log that the check reads
SYNTH_LOG = "Executing MEMORY_LIBMAP pass (mapping memories to cells).\nusing FF mapping for memory top.words\nEnd of script.\n"


def run_array(tmp_path, initial, log=SYNTH_LOG):
    source = tmp_path / "top.sv"
    source.write_text(ARRAY.format(initial=initial))
    synth_log = tmp_path / "synth.log"
    if log is not None:
        synth_log.write_text(log)
    return subprocess.run([sys.executable, str(SCRIPT), "--top", "top", "--synth-log", str(synth_log),
                           "--out", str(tmp_path / "out"), str(source)], capture_output=True, text=True, timeout=300)


def test_array_with_values_passes(tmp_path):
    result = run_array(tmp_path, "  initial foreach (words[i]) words[i] = 4'(i);")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 arrays mapped to flip-flops" in result.stdout


def test_array_without_values_fails(tmp_path):
    result = run_array(tmp_path, "")
    assert result.returncode != 0
    assert "FAIL words: 4 of 4 words without an initial value" in result.stdout


def test_missing_synthesis_log_fails(tmp_path):
    result = run_array(tmp_path, "  initial foreach (words[i]) words[i] = 4'(i);", log=None)
    assert result.returncode != 0
    assert "missing" in result.stderr
