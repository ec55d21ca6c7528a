"""Check of registers reached from another domain's reset, on small synthesized designs"""

import pathlib
import subprocess
import sys

from test_crossing_check import synthesize

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow/reset_crossing_check.py"
sys.path.insert(0, str(ROOT / "flow"))

import reset_crossing_check  # noqa: E402


def check(netlist):
    result = subprocess.run([sys.executable, str(CHECK), str(netlist)], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    print(result.stdout)
    return result


# The reset of domain a is brought into domain b by a reset synchronizer, as
# the capture engines take the clk_corr reset. BUSY and LOAD are replaced per test.
DESIGN = """
module top(input logic clk_a, input logic clk_b, input logic reset_a, input logic go,
           input logic [3:0] data, output logic [3:0] held, output logic level);
  logic rst_a, abort, abort_seen, busy;
  reset_sync u_rst_a (.clk(clk_a), .rst_in(reset_a), .rst_out(rst_a));
  reset_sync u_abort (.clk(clk_b), .rst_in(rst_a), .rst_out(abort));
  sync_bits #(.RESET_VALUE(1'b1)) u_abort_seen (.clk(clk_b), .rst(1'b0), .in(rst_a), .out(abort_seen));
BUSY
LOAD
endmodule
"""

ASYNC_BUSY = """
  always_ff @(posedge clk_b or posedge abort) begin
    if (abort) busy <= 1'b0;
    else       busy <= go;
  end
"""

SYNC_BUSY = """
  always_ff @(posedge clk_b) begin
    if (abort_seen) busy <= 1'b0;
    else            busy <= go;
  end
"""

ENABLED_LOAD = """
  always_ff @(posedge clk_b) begin
    if (!busy) begin
      held  <= data;
      level <= !level;
    end
  end
"""

CLEARED_LOAD = """
  always_ff @(posedge clk_b or posedge abort) begin
    if (abort) begin
      held  <= '0;
      level <= 1'b0;
    end else if (!busy) begin
      held  <= data;
      level <= !level;
    end
  end
"""

DATA_LOAD = """
  always_ff @(posedge clk_b) begin
    held  <= {data[3:1], busy};
    level <= go;
  end
"""

SYNCHRONIZED_LOAD = """
  sync_bits u_busy_seen (.clk(clk_b), .rst(1'b0), .in(busy), .out(level));
  always_ff @(posedge clk_b) held <= data;
"""

LIBRARY = ["reset_sync.sv", "sync_bits.sv"]


def design(folder, busy, load):
    return synthesize(folder, {"top.sv": DESIGN.replace("BUSY", busy).replace("LOAD", load)}, library=LIBRARY)


def test_enable_from_an_aborted_flip_flop_fails(tmp_path):
    result = check(design(tmp_path, ASYNC_BUSY, ENABLED_LOAD))
    assert result.returncode == 1
    assert "u_rst_a (clk_a) through u_abort (clk_b)" in result.stdout
    assert "FAIL: enable of held (4 cells) from busy" in result.stdout
    assert "FAIL: enable of level (1 cells) from busy" in result.stdout
    assert "path: busy -> held enable" in result.stdout


def test_register_cleared_by_the_same_reset_passes(tmp_path):
    result = check(design(tmp_path, ASYNC_BUSY, CLEARED_LOAD))
    assert result.returncode == 0
    assert "clears 9 flip-flops" in result.stdout
    assert "0 unlisted" in result.stdout


def test_synchronous_abort_passes(tmp_path):
    result = check(design(tmp_path, SYNC_BUSY, ENABLED_LOAD))
    assert result.returncode == 0
    assert "Resets of another domain: 0" in result.stdout


def test_data_from_an_aborted_flip_flop_fails(tmp_path):
    result = check(design(tmp_path, ASYNC_BUSY, DATA_LOAD))
    assert result.returncode == 1
    assert "FAIL: data of held (1 cells) from busy" in result.stdout


def test_synchronizer_of_an_aborted_flip_flop_passes(tmp_path):
    result = check(design(tmp_path, ASYNC_BUSY, SYNCHRONIZED_LOAD))
    assert result.returncode == 0


def test_listed_hit_passes(tmp_path, monkeypatch, capsys):
    netlist = design(tmp_path, ASYNC_BUSY, ENABLED_LOAD)
    monkeypatch.setattr(reset_crossing_check, "SAFE", [
        (r"^held$", "enable", "taken again before use"), (r"^absent$", "enable", "no such register")])
    assert reset_crossing_check.main([str(netlist)]) == 1
    output = capsys.readouterr().out
    print(output)
    assert "safe: taken again before use: enable of held" in output
    assert "FAIL: enable of level" in output
    assert "listed safe enable of ^absent$ is not in this netlist" in output
    assert "1 unlisted, 1 listed safe, 1 listed not found" in output

    monkeypatch.setattr(reset_crossing_check, "SAFE", [
        (r"^held$", "enable", "taken again before use"), (r"^level$", "enable", "taken again before use")])
    assert reset_crossing_check.main([str(netlist)]) == 0
    assert "0 unlisted, 2 listed safe, 0 listed not found" in capsys.readouterr().out


# Bad input

def test_missing_netlist_fails(tmp_path):
    result = check(tmp_path / "absent.json")
    assert result.returncode == 1
    assert "not found" in result.stdout
    assert "reset_crossing_check: FAIL" in result.stdout


def test_unparsable_netlist_fails(tmp_path):
    netlist = tmp_path / "netlist.json"
    netlist.write_text('{"modules": {')
    result = check(netlist)
    assert result.returncode == 1
    assert "cannot read" in result.stdout
