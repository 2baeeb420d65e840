source flow/rtu_top/setup.tcl
source flow/lib/eco.tcl
set started [clock seconds]

define_corners slow fast
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(KIT_LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(KIT_LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
free_test_inputs
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
read_sdc_at_fast_mean $sdc
free_test_inputs
set report $build_dir/reports/eco
file mkdir $report

# PORT BUFFERS
global_route -start_incremental
lassign [buffer_bare_ports $port_buffer {clk reg_clk}] bare buffers touched

# TIMING REPAIR
lassign [repair_extracted_timing 10] repaired repaired_nets
set violations [route_change [concat $buffers $repaired] [concat $touched $repaired_nets] $report]
puts "eco: [llength $buffers] port buffers and [llength $repaired] repair cells added, $violations router violations"
save_stage eco
if {$violations > 0} {
    error "eco: $violations router violations left (see $report/drc_final.rpt)"
}

# EXTRACTED TIMING
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
}
report_stage eco
foreach bterm $bare {
    report_checks -through [get_ports [$bterm getName]] -path_delay max -corner slow -digits 1 >> $report/port_paths.rpt
    report_checks -through [get_ports [$bterm getName]] -path_delay min -corner fast -digits 1 >> $report/port_paths.rpt
}
puts [format "eco: setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, %d s" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [expr {[clock seconds] - $started}]]
