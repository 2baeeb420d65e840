import json
import subprocess
import sys
from pathlib import Path

import pytest

sys.dont_write_bytecode = True

SCRIPT = Path(__file__).with_name("testbus.py")
sys.path.insert(0, str(SCRIPT.parent))
import testbus  # noqa: E402

# HAND-WORKED CASE
# Three scan cores, W = 4, one pattern, so a core takes 2L + 1 cycles alone.
#   a, b: three chains of 50 flops, 101 cycles
#   c:    four chains of 25 flops, 51 cycles
# Every bus is at most 3 wide (the narrowest core). With two buses:
#   (3, 1): a and b on the 3-bit bus take 101 + 101 = 202, c alone on the
#           1-bit bus takes (4 - 1 + 1) x 51 = 204, so 204 cycles
#   (2, 2): a and b take 2 x 101 = 202 each and c takes 3 x 51 = 153,
#           best split {a, c} and {b} gives 355 cycles
# With three buses (2, 1, 1), b or a lands on a 1-bit bus at 303 cycles.
SMALL = {
    "width": 4,
    "patterns": 1,
    "cores": [
        {"name": "a", "chain_lengths": [50, 50, 50]},
        {"name": "b", "chain_lengths": [50, 50, 50]},
        {"name": "c", "flops": 100, "chains": 4},
    ],
}


def run(tmp_path, config, *options):
    source = tmp_path / "cores.json"
    source.write_text(config if isinstance(config, str) else json.dumps(config))
    output = tmp_path / "testbus.json"
    completed = subprocess.run([sys.executable, str(SCRIPT), str(source), "--json", str(output), *options],
                               capture_output=True, text=True)
    result = json.loads(output.read_text()) if completed.returncode == 0 else None
    return completed, result


def test_hand_worked_optimum(tmp_path):
    completed, result = run(tmp_path, SMALL)
    assert completed.returncode == 0, completed.stderr
    assert result["test_cycles"] == 204
    assert [bus["width"] for bus in result["buses"]] == [3, 1]
    assert result["buses"][0]["cores"] == ["a", "b"]
    assert result["buses"][1]["cores"] == ["c"]
    assert [line["length"] for line in result["buses"][0]["lines"]] == [100, 100, 100]
    assert [line["length"] for line in result["buses"][1]["lines"]] == [100]
    assert result["buses"][1]["scan_in"] == [3]

    by_count = {candidate["buses"]: candidate for candidate in result["candidates"]}
    assert by_count[3]["test_cycles"] == 303


def test_fixed_widths_two_two(tmp_path):
    # Only two buses of two bits each fit when the narrowest core has two chains.
    config = json.loads(json.dumps(SMALL))
    config["cores"].append({"name": "d", "chain_lengths": [1, 1]})
    completed, result = run(tmp_path, config, "--buses", "2")
    assert completed.returncode == 0, completed.stderr
    assert [bus["width"] for bus in result["buses"]] == [2, 2]
    assert result["test_cycles"] == 355


def test_segment_stays_on_one_chain():
    chains = testbus.split_chains(4000, 4, "clk", {"reg_clk": 100})
    assert [chain["length"] for chain in chains] == [1000] * 4
    holders = [chain for chain in chains if any(part["clock"] == "reg_clk" for part in chain["segments"])]
    assert len(holders) == 1
    assert holders[0]["segments"][0] == {"clock": "reg_clk", "flops": 100}


def test_planned_figures():
    result = testbus.allocate(json.loads(json.dumps(testbus.ESTIMATES)))
    assert [bus["width"] for bus in result["buses"]] == [4, 4, 4, 4]
    tile = 2001 * 1375 + 2000
    top = 2001 * 1000 + 2000
    assert result["test_cycles"] == 2 * tile + top


# BAD INPUTS

def test_too_few_buses_fail(tmp_path):
    # Two buses cannot carry 16 bits when no bus may be wider than four.
    completed, _ = run(tmp_path, testbus.ESTIMATES, "--buses", "2")
    assert completed.returncode == 1
    assert "no solution" in completed.stderr


def test_unreadable_input_fails(tmp_path):
    completed, _ = run(tmp_path, '{"width": 16, "patterns": 100, "cores": [')
    assert completed.returncode == 1
    assert "cannot read" in completed.stderr


def test_bad_core_fails(tmp_path):
    config = {"width": 4, "patterns": 10, "cores": [{"name": "a", "flops": 3, "chains": 4}]}
    completed, _ = run(tmp_path, config)
    assert completed.returncode == 1


# NETLISTS

TILE = """
module rtu_tile (clk, scan_in, scan_out);
  input clk;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire gated;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(1'b1), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R \\u_stack/entry_reg[0] (.CLK(gated), .D(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(scan_in[1]), .SI(1'b0), .SE(1'b0), .QN(scan_out[1]));
  DFFHQNx2_ASAP7_75t_R u_flop2 (.CLK(clk), .D(scan_in[2]), .QN(scan_out[2]));
endmodule
"""

TOP = """
module rtu_csr (reg_clk, clk, d, q);
  input reg_clk, clk, d;
  output q;
  wire buffered;
  BUFx2_ASAP7_75t_R u_buf (.A(reg_clk), .Y(buffered));
  DFFHQNx1_ASAP7_75t_R u_held_0 (.CLK(buffered), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R u_held_1 (.CLK(reg_clk), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_R u_sync_0 (.CLK(clk), .D(n2), .QN(q));
endmodule

module rtu_top (clk, reg_clk, d, q);
  input clk, reg_clk, d;
  output q;
  wire core_clock;
  assign core_clock = clk;
  rtu_csr u_csr (.reg_clk(reg_clk), .clk(core_clock), .d(d), .q(n3));
  rtu_tile \\gen_tile[0].u_tile (.clk(clk), .scan_in(4'b0), .scan_out());
  DFFHQNx1_ASAP7_75t_R u_merge_reg (.CLK(core_clock), .D(n3), .QN(q));
  DLLx1_ASAP7_75t_R u_latch (.CLK(clk), .D(n3), .Q(n4));
endmodule
"""

NETLIST_CORES = {
    "width": 4,
    "patterns": 10,
    "cores": [
        {"name": "tile", "module": "rtu_tile", "count": 2, "flops": 1, "chains": 1},
        {"name": "top", "module": "rtu_top", "flops": 1, "chains": 1},
    ],
}


def test_netlist_counts(tmp_path):
    (tmp_path / "tile.v").write_text(TILE)
    (tmp_path / "top.v").write_text(TOP)
    config = testbus.apply_netlists(json.loads(json.dumps(NETLIST_CORES)),
                                    [tmp_path / "tile.v", tmp_path / "top.v"])
    tile, top = config["cores"]
    assert tile["flops"] == 3 and tile["segments"] == {}
    assert top["flops"] == 4 and top["segments"] == {"reg_clk": 2}
    assert top["latches"] == 1


def test_netlist_clock_from_logic_fails(tmp_path):
    (tmp_path / "tile.v").write_text(TILE.replace(".CLK(gated)", ".CLK(scan_out[3])"))
    (tmp_path / "top.v").write_text(TOP)
    source = tmp_path / "cores.json"
    source.write_text(json.dumps(NETLIST_CORES))
    completed = subprocess.run([sys.executable, str(SCRIPT), str(source),
                                "--netlist", str(tmp_path / "tile.v"), "--netlist", str(tmp_path / "top.v")],
                               capture_output=True, text=True)
    assert completed.returncode == 1
    assert "not traced" in completed.stderr


def test_missing_netlist_fails(tmp_path):
    with pytest.raises(testbus.InputError):
        testbus.apply_netlists(json.loads(json.dumps(NETLIST_CORES)), [tmp_path / "absent.v"])
