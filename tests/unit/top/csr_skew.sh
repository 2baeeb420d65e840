#!/bin/sh
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/top
RTL=$ROOT/rtl
OUT=$ROOT/build/top/unit
GENERATED=$OUT/csr_skew_source
mkdir -p "$GENERATED"

# Another version of the register block is given as a folder that holds its
# rtu_csr.sv, rtu_top_reset.sv and csr_harness.sv.
if [ $# -gt 0 ]; then
  CSR=$1/rtu_csr.sv
  RESET=$1/rtu_top_reset.sv
  HARNESS=$1/csr_harness.sv
else
  CSR=$RTL/rtu_csr.sv
  RESET=$RTL/rtu_top_reset.sv
  HARNESS=$HERE/csr_harness.sv
fi

# SKEWED COPY OF THE REGISTER BLOCK
if ! python3 "$HERE/csr_skew.py" "$CSR" "$GENERATED/rtu_csr.sv" "$GENERATED/csr_skew_branches.h" \
    > "$OUT/csr_skew.branches.log" 2>&1; then
  echo "FAIL csr_skew: no skewed copy of $CSR, see $OUT/csr_skew.branches.log"
  exit 1
fi

# BUILD AND RUN
if ! verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --public-flat-rw --top-module csr_harness -Mdir "$OUT/csr_skew" -o csr_skew -CFLAGS "-I$GENERATED" \
    "$RTL/rtu_pkg.sv" "$RTL/rtu_sync.sv" "$RTL/rtu_reset_sync.sv" "$RESET" "$RTL/rtu_clock_gate.sv" \
    "$GENERATED/rtu_csr.sv" "$HERE/models/icg_model.sv" "$HERE/models/ao22_model.sv" "$HARNESS" \
    "$HERE/csr_skew_tb.cpp" > "$OUT/csr_skew.build.log" 2>&1; then
  echo "FAIL csr_skew: does not build, see $OUT/csr_skew.build.log"
  exit 1
fi
"$OUT/csr_skew/csr_skew" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}"
