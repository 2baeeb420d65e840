#!/bin/bash
set -euo pipefail

# ARGUMENTS
# The unit's files name the frozen RTL under rtl/, and the mutated copy in
# mutant_rtl takes their place on the mutant's side.
name=$1 unit=$2 files=$3 mutant_rtl=$4 sdc=$5 work=$6 reset=$7 reset_cycles=$8 held=$9

rm -rf "$work"
mkdir -p "$work/synth" "$work/in"
work=$(realpath "$work")
mutant_files=$(for file in $files; do echo "${file/#rtl\//$mutant_rtl/}"; done)

lib_args=() lib_list=()
for lib in $KIT_LIBS_SS; do
    lib_args+=(--lib "$(realpath "$lib")")
    lib_list+=("'$(realpath "$lib")'")
done
libraries=$(IFS=,; echo "${lib_list[*]}")
constants=$(for input in $held; do printf '%s: 0, ' "$input"; done)

# MUTANT NETLIST
SYNTH_TOP=$unit SYNTH_FILES="$mutant_files" SYNTH_SDC=$sdc SYNTH_OUT_DIR=$work/synth \
    SYNTH_LIBRARY_DIR=$mutant_rtl SYNTH_INCLUDE=$mutant_rtl SYNTH_LIBS="$KIT_LIBS_SS" \
    SYNTH_DONT_USE="$KIT_DONT_USE" SYNTH_THREADS=${THREADS:-2} \
    ${GATESYN:-gatesyn} tools/synth.tcl > "$work/synth/synth.log" 2>&1 \
    || { tail -20 "$work/synth/synth.log"; exit 1; }
cp "$work/synth/$unit.v" "$work/in/mutant.v"
cp -r "$work/synth/stages" "$work/in/stages"

# REFERENCES
${GATESYN:-gatesyn} ref --top "$unit" "${lib_args[@]}" --findings "$work/in/design.findings" \
    -o "$work/in/design.v" -y "${RTL_DIR:-rtl}" $files > "$work/design_ref.log" 2>&1 \
    || { tail -20 "$work/design_ref.log"; exit 1; }
${GATESYN:-gatesyn} ref --top "$unit" "${lib_args[@]}" --findings "$work/in/mutant.findings" \
    -o "$work/in/mutant_ref.v" -y "$mutant_rtl" $mutant_files > "$work/mutant_ref.log" 2>&1 \
    || { tail -20 "$work/mutant_ref.log"; exit 1; }

# MUTANT RTL AGAINST ITS NETLIST
# Register by register, so that the netlist stands for the mutated RTL in
# both directions.
cat > "$work/synthesis.yaml" <<JOB
input_paths:
  - ['in/mutant_ref.v', 'in/mutant_ref.v.boxes']
  - ['in/mutant.v', 'in/mutant_ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$libraries]
mode: reset
golden_x: free
reset: {$reset: 0}
reset_cycles: $reset_cycles
coarse_cells: true
clock: ['clk']
constants: {${constants%, }}
hints: ['in/stages']
threads: ${THREADS:-2}
budget_wall_s: 600
JOB

# DESIGN AGAINST THE MUTANT NETLIST
# Every power-up of the mutant, after the reset, must act as some power-up of
# the design: registers without reset may hold anything in both.
cat > "$work/mutant.yaml" <<JOB
input_paths:
  - ['in/design.v', 'in/design.v.boxes']
  - ['in/mutant.v', 'in/design.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {$reset: 0}
reset_cycles: $reset_cycles
constants: {${constants%, }}
hints: ['in/stages']
threads: ${THREADS:-2}
budget_wall_s: ${PROOF_WALL_S:-1200}
trace_vcd: 'difference.vcd'
JOB

# JOBS
cd "$work"
for job in synthesis mutant; do
    status=0
    start=$(date +%s)
    ${EQCHECK:-eqcheck} --config $job.yaml > $job.log 2>&1 || status=$?
    echo "$name ($job job): $(grep -h "Verdict" $job.log | tail -1 | sed 's/.*Verdict: //' | cut -c1-200), $(( $(date +%s) - start )) s"
    if [ "$status" -ne 0 ]; then
        grep -h "Found difference\|diagnosis" $job.log | head -4 | cut -c1-300
        echo "$name: not proved (exit $status)"
        exit 1
    fi
done
