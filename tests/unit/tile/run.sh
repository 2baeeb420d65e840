#!/bin/sh
# Usage: run.sh [phase[:seed] ...]   (default: every phase with two seeds)
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/tile/sim
rtl=${TILE_RTL:-$root/rtl}
mkdir -p "$build"

# The slab test and its submodules come from the RTL.
slab=$(ls "$rtl"/rtu_slab*.sv 2>/dev/null || true)
if [ -z "$slab" ]; then
  echo "FAIL no slab RTL in $rtl"
  exit 1
fi

# Simulation model of the clock gate cell, latch and AND.
cat > "$build/icg_cell.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Lint of the tile's own modules; warnings of the slab and the package are left to their owners.
tile_files="$rtl/rtu_ray_table.sv $rtl/rtu_short_stack.sv $rtl/rtu_pop_select.sv $rtl/rtu_child_sort.sv $rtl/rtu_tile_sched.sv $rtl/rtu_leaf_queue.sv $rtl/rtu_tile.sv"
verilator --lint-only -Wall -Wno-fatal --top-module rtu_tile "$rtl/rtu_pkg.sv" "$build/icg_cell.sv" \
  "$rtl/rtu_clock_gate.sv" $slab $tile_files > "$build/lint.log" 2>&1 || true
lint_hits=$(grep -E '^%(Warning|Error)' "$build/lint.log" | grep -F -e rtu_ray_table -e rtu_short_stack -e rtu_pop_select \
  -e rtu_child_sort -e rtu_tile_sched -e rtu_leaf_queue -e 'rtu_tile.sv' || true)
if [ -n "$lint_hits" ]; then
  echo "$lint_hits"
  echo "FAIL lint"
  exit 1
fi
echo "PASS lint"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tile_tb -Mdir "$build/obj" -o tile_tb \
  "$rtl/rtu_pkg.sv" "$build/icg_cell.sv" "$rtl/rtu_clock_gate.sv" $slab \
  "$rtl/rtu_ray_table.sv" "$rtl/rtu_short_stack.sv" "$rtl/rtu_pop_select.sv" \
  "$rtl/rtu_child_sort.sv" "$rtl/rtu_tile_sched.sv" "$rtl/rtu_leaf_queue.sv" \
  "$rtl/rtu_tile.sv" "$root/tests/unit/tile/tile_tb.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "FAIL build"
  exit 1
}

runs=${*:-"walk:1 walk:2 cull:1 cull:2 terminate:1 terminate:2 deep:1 deep:2 deepcull:1 deepcull:2 mixed:1 mixed:2 stall:1 stall:2 reset:1 reset:2 latency:1"}
failed=0
for run in $runs; do
  phase=${run%%:*}
  seed=${run#*:}
  [ "$seed" = "$run" ] && seed=1
  if "$build/obj/tile_tb" +phase="$phase" +seed="$seed" > "$build/$phase.$seed.log" 2>&1 \
     && grep -q '^PASS' "$build/$phase.$seed.log"; then
    echo "PASS $phase seed $seed: $(grep '^phase' "$build/$phase.$seed.log" | cut -d: -f2)"
  else
    echo "FAIL $phase seed $seed"
    grep -E 'ERROR|FAIL|misses' "$build/$phase.$seed.log" | head -8
    failed=1
  fi
done
exit $failed
