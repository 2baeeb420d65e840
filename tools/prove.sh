#!/bin/bash
set -euo pipefail

# ARGUMENTS
# Held inputs stay at 0, and the removed ports are the outputs that scan adds.
top=$1 rtl=$2 synth_netlist=$3 stages=$4 layout_netlist=$5 work=$6 held=$7 removed=$8

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp -r "$stages" "$work/in/stages"
python3 scripts/strip_ports.py "$synth_netlist" $removed > "$work/in/synth.v"
python3 scripts/strip_ports.py "$layout_netlist" $removed > "$work/in/layout.v"

lib_args=() lib_list=()
for lib in $KIT_LIBS_SS; do
    lib_args+=(--lib "$(realpath "$lib")")
    lib_list+=("'$(realpath "$lib")'")
done
libraries=$(IFS=,; echo "${lib_list[*]}")
remove_args=()
for port in $removed; do
    remove_args+=(--remove-port "$port")
done
constants=$(for input in $held; do printf '%s: 0, ' "$input"; done)

# RTL AGAINST THE SYNTHESIZED NETLIST
${GATESYN:-gatesyn} ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" -y "${RTL_DIR:-rtl}" $rtl > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {${constants%, }}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1200
JOB

# SYNTHESIZED AGAINST THE LAYOUT NETLIST
# The layout only sizes, buffers and swaps flops for their scan twins under the
# same names. Glitches are left to timing, since the control rule takes the new
# scan multiplexers for pulses that the synthesized netlist cannot make.
cat > "$work/layout.yaml" <<JOB
input_paths: ['in/synth.v', 'in/layout.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
clock: ['clk']
constants: {${constants%, }}
control_rule: off
threads: ${THREADS:-8}
budget_wall_s: 600
JOB

# JOBS
cd "$work"
for job in rtl layout; do
    status=0
    ${EQCHECK:-eqcheck} --config $job.yaml > $job.log 2>&1 || status=$?
    grep -h "Verdict" $job.log | cut -c1-300
    if [ "$status" -ne 0 ]; then
        tail -8 $job.log
        echo "equivalence ($job job): not proved (exit $status)"
        exit 1
    fi
done
