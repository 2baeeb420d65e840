import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "slab"
SOURCES = ["rtl/rtu_pkg.sv", "rtl/rtu_clock_gate.sv", "rtl/rtu_slab_length.sv", "rtl/rtu_slab_axis.sv",
           "rtl/rtu_slab_plane.sv", "rtl/rtu_slab.sv", "tests/unit/slab/tb_slab.sv"]

# Simulation model of the clock gate cell, latch and AND.
GATE_MODEL = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def run(command):
    print("+", " ".join(str(c) for c in command), flush=True)
    return subprocess.run(command, cwd=ROOT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit; the run must fail")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = BUILD / "vectors.hex"
    generate = [sys.executable, "tests/unit/slab/gen_vectors.py", "--out", vectors,
                "--count", str(args.count), "--seed", str(args.seed)]
    if args.corrupt:
        generate.append("--corrupt")
    if run(generate) != 0:
        return 1

    gate_model = BUILD / "icg_cell.sv"
    gate_model.write_text(GATE_MODEL)
    objects = BUILD / "obj"
    build = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "--top-module", "tb_slab",
             "--Mdir", objects, "-o", "tb_slab", gate_model, *SOURCES]
    if run(build) != 0:
        return 1
    status = run([objects / "tb_slab", f"+vectors={vectors}", f"+count={args.count}"])
    if status != 0:
        print("slab unit test: FAIL")
        return 1
    print("slab unit test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
