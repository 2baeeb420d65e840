import json
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True

SCRIPT = Path(__file__).with_name("power_split.py")

# SMALL LEVEL
# One clock buffer feeds a gate and a free-running register. The gate clocks
# one slab register, whose data comes through an unnamed cell and a hold
# buffer. The powers are in W, as the power step writes them.
LIBERTY = """library (small) {
  cell (BUFx2) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2x2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (DFFx1) {
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; }
  }
  cell (ICGx1) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    latch (IQ,IQN) { enable : "CLK'"; data_in : "ENA"; }
    pin (CLK) { direction : input; clock : true; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
}
"""

NETLIST = r"""module small (clk, a, b, q);
 input clk;
 input a;
 input b;
 output q;
 wire n1;
 wire n2;
 wire n3;
 wire gated;
 wire clock_leaf;
 BUFx2 clkbuf_0_clk (.A(clk), .Y(clock_leaf));
 ICGx1 \u_slab.u_gate.u_icg  (.CLK(clock_leaf), .ENA(a), .SE(b), .GCLK(gated));
 AND2x2 _1_ (.A(a), .B(b), .Y(n1));
 BUFx2 hold1 (.A(n1), .Y(n2));
 DFFx1 \u_slab.value$_DFF_P_  (.CLK(gated), .D(n2), .Q(n3));
 DFFx1 \u_pop_select.pick$_DFF_P_  (.CLK(clock_leaf), .D(n3), .Q(q));
endmodule
"""

POWER = [
    ("clkbuf_0_clk", "BUFx2", 2e-6, 1e-6, 1e-9),
    ("u_slab.u_gate.u_icg", "ICGx1", 1e-6, 0.0, 1e-9),
    ("_1_", "AND2x2", 1e-6, 2e-6, 1e-9),
    ("hold1", "BUFx2", 5e-7, 5e-7, 1e-9),
    ("u_slab.value$_DFF_P_", "DFFx1", 3e-6, 1e-6, 1e-9),
    ("u_pop_select.pick$_DFF_P_", "DFFx1", 4e-6, 1e-6, 1e-9),
    ("FILLER_0_1", "FILLERx1", 0.0, 0.0, 0.0),
]

ACTIVITY = r"""set "::so::activity(clk)" {1.70068e+09 0.5}
set "::so::activity(u_slab.u_gate.u_icg.ENA)" {1.0e+08 0.25}
set "::so::activity(u_slab.u_gate.u_icg.CLK)" {1.70068e+09 0.5}
set "::so::activity(u_pop_select.pick\$_DFF_P_.Q)" {0 0}
"""


def write_level(folder, lines=None):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "small.lib").write_text(LIBERTY)
    (folder / "final.v").write_text(NETLIST)
    (folder / "activity.tcl").write_text(ACTIVITY)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += ["\t".join([name, cell, *(repr(value) for value in (internal, switching, leakage)),
                        repr(internal + switching + leakage)])
             for name, cell, internal, switching, leakage in POWER]
    if lines is not None:
        rows = rows[:lines]
    (folder / "instances.tsv").write_text("\n".join(rows) + "\n")
    total = sum(internal + switching + leakage for _, _, internal, switching, leakage in POWER)
    (folder / "report.json").write_text(json.dumps({"figures": {"power_mw": total * 1e3}}))
    return folder


def run(folder, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--power", str(folder / "instances.tsv"),
                           "--netlist", str(folder / "final.v"), "--activity", str(folder / "activity.tcl"),
                           "--report", str(folder / "report.json"), "--liberty", str(folder / "small.lib"),
                           "--out", str(folder / "tables"), *options], capture_output=True, text=True)


def table(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return {line.split("\t")[0]: dict(zip(header, line.split("\t"))) for line in lines[1:]}


def test_small_level_splits(tmp_path):
    folder = write_level(tmp_path / "good")
    result = run(folder)
    assert result.returncode == 0, result.stderr
    assert "PASS" in result.stdout
    groups = table(folder / "tables" / "groups.tsv")
    assert groups["clock network"]["power_mw"] == "0.0030"
    assert groups["clock gates"]["power_mw"] == "0.0010"
    assert groups["registers"]["power_mw"] == "0.0090"
    assert groups["combinational logic"]["power_mw"] == "0.0030"
    assert groups["hold buffers"]["power_mw"] == "0.0010"
    units = table(folder / "tables" / "units.tsv")
    assert units["slab test"]["registers"] == "1"
    assert units["slab test"]["gated"] == "1"
    assert units["slab test"]["combinational_logic_mw"] == "0.0030"
    gates = table(folder / "tables" / "gates.tsv")
    assert gates["u_slab.u_gate.u_icg"]["registers"] == "1"
    assert gates["u_slab.u_gate.u_icg"]["enable_duty"] == "0.2500"
    summary = json.loads((folder / "tables" / "summary.json").read_text())
    assert summary["free_registers"] == {"clk": 1}
    free = table(folder / "tables" / "free.tsv")
    assert free["pop select"]["idle_registers"] == "1"


def test_truncated_power_table_fails(tmp_path):
    folder = write_level(tmp_path / "truncated", lines=5)
    text = (folder / "instances.tsv").read_text()
    (folder / "instances.tsv").write_text(text + "u_pop_select.pick$_DFF_P_\tDFFx1\t4e-06\t")
    result = run(folder)
    assert result.returncode == 1
    assert "line not read" in result.stderr


def test_total_off_the_report_fails(tmp_path):
    folder = write_level(tmp_path / "off")
    (folder / "report.json").write_text(json.dumps({"figures": {"power_mw": 0.0181}}))
    result = run(folder)
    assert result.returncode == 1
    assert "groups add up to" in result.stderr


def test_missing_activity_fails(tmp_path):
    folder = write_level(tmp_path / "missing")
    (folder / "activity.tcl").unlink()
    result = run(folder)
    assert result.returncode == 1
    assert "no activity annotation" in result.stderr


def test_bound_lane_registers_count_with_the_hit_merge():
    sys.path.insert(0, str(Path(__file__).parent))
    import power_split
    assert power_split.named_unit("g_lane[1].row_value[0]$_DFF_P_") == "hit merge"
    assert power_split.named_unit("g_lane[0].u_lane_gate.u_icg") == "hit merge"
    assert power_split.named_unit("lane_value[0][3]$_DFFE_PP_") == "hit merge"


def test_spare_flop_counts_idle(tmp_path):
    folder = write_level(tmp_path / "spare")
    netlist = NETLIST.replace(" DFFx1 \\u_pop_select", " DFFx1 spare_0_flop (.CLK(clock_leaf), .D(b));\n DFFx1 \\u_pop_select")
    (folder / "final.v").write_text(netlist)
    rows = (folder / "instances.tsv").read_text().splitlines()
    rows.append("spare_0_flop\tDFFx1\t1e-06\t0.0\t1e-09\t1.001e-06")
    (folder / "instances.tsv").write_text("\n".join(rows) + "\n")
    report = json.loads((folder / "report.json").read_text())
    report["figures"]["power_mw"] += 1.001e-03
    (folder / "report.json").write_text(json.dumps(report))
    result = run(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    renamed = netlist.replace("spare_0_flop", "unused_flop")
    (folder / "final.v").write_text(renamed)
    rows[-1] = rows[-1].replace("spare_0_flop", "unused_flop")
    (folder / "instances.tsv").write_text("\n".join(rows) + "\n")
    result = run(folder)
    assert result.returncode != 0 and "no activity for the outputs of unused_flop" in result.stdout + result.stderr
