#!/bin/sh
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/top
RTL=$ROOT/rtl
OUT=$ROOT/build/top/unit
SEED=${SEED:-1}
mkdir -p "$OUT"

# A harness that does not build fails the run.
status=0

run_harness() {
  name=$1
  top=$2
  shift 2
  if ! verilator --cc --exe --build -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module "$top" -Mdir "$OUT/$name" -o "$name" \
      "$@" "$HERE/${name}_tb.cpp" > "$OUT/$name.build.log" 2>&1; then
    echo "FAIL $name: does not build, see $OUT/$name.build.log"
    status=1
    return
  fi
  if ! "$OUT/$name/$name" +verilator+rand+reset+2 +verilator+seed+$SEED +seed=$SEED; then
    status=1
  fi
}

run_harness recip rtu_recip "$RTL/rtu_recip.sv"
run_harness intake rtu_ray_intake "$RTL/rtu_pkg.sv" "$RTL/rtu_recip.sv" "$RTL/rtu_clock_gate.sv" "$RTL/rtu_ray_intake.sv" \
  "$HERE/models/icg_model.sv"
run_harness merge rtu_hit_merge "$RTL/rtu_pkg.sv" "$RTL/rtu_hit_merge.sv"
run_harness node_port rtu_node_port "$RTL/rtu_pkg.sv" "$RTL/rtu_node_port.sv"
run_harness leaf_arb rtu_leaf_arb "$RTL/rtu_pkg.sv" "$RTL/rtu_leaf_arb.sv"
run_harness leaf_count rtu_leaf_arb --public-flat-rw "$RTL/rtu_pkg.sv" "$RTL/rtu_leaf_arb.sv"
CSR="$RTL/rtu_pkg.sv $RTL/rtu_sync.sv $RTL/rtu_reset_sync.sv $RTL/rtu_top_reset.sv $RTL/rtu_clock_gate.sv $RTL/rtu_csr.sv
  $HERE/models/icg_model.sv $HERE/models/ao22_model.sv $HERE/csr_harness.sv"
# shellcheck disable=SC2086
run_harness csr csr_harness $CSR
# shellcheck disable=SC2086
run_harness csr_status csr_harness $CSR
# shellcheck disable=SC2086
run_harness csr_release csr_harness $CSR
TILE="$RTL/rtu_tile.sv $RTL/rtu_tile_sched.sv $RTL/rtu_ray_table.sv $RTL/rtu_slab.sv $RTL/rtu_slab_axis.sv
  $RTL/rtu_slab_length.sv $RTL/rtu_slab_plane.sv $RTL/rtu_child_sort.sv $RTL/rtu_short_stack.sv $RTL/rtu_pop_select.sv
  $RTL/rtu_leaf_queue.sv"
# The tile's files are split on purpose.
# shellcheck disable=SC2086
run_harness top rtu_top "$RTL/rtu_pkg.sv" "$RTL/rtu_top.sv" "$RTL/rtu_top_reset.sv" "$RTL/rtu_ray_intake.sv" \
  "$RTL/rtu_recip.sv" "$RTL/rtu_node_port.sv" "$RTL/rtu_hit_merge.sv" "$RTL/rtu_leaf_arb.sv" "$RTL/rtu_retire.sv" \
  "$RTL/rtu_csr.sv" "$RTL/rtu_clock_gate.sv" "$RTL/rtu_sync.sv" "$RTL/rtu_reset_sync.sv" $TILE "$HERE/models/icg_model.sv" "$HERE/models/ao22_model.sv"

# Register block with each branch of its asynchronous resets taken early or late
if ! sh "$HERE/csr_skew.sh"; then
  status=1
fi

exit $status
