source flow/rtu_top/setup.tcl
set started [clock seconds]

# SLOW AND FAST CORNERS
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
read_db $build_dir/place.odb
read_sdc $sdc
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
free_test_inputs

# CLOCK TREE
# Each tile's clock pin is a sink that carries the tile's own insertion delay
# from its timing model, so the tree reaches it early by that much and the
# tiles' registers are balanced with the top's. The skew bound keeps the tree
# builder from spending skew on data paths. The tool settings name the
# builder's option for it (CTS_SKEW_OPTION).
if {![info exists ::env(CTS_SKEW_OPTION)] || $::env(CTS_SKEW_OPTION) eq ""} {
    error "cts: the tool settings give no option for the skew bound (CTS_SKEW_OPTION)"
}
set clock_buffer BUFx12_ASAP7_75t_L
set max_skew 40
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer $::env(CTS_SKEW_OPTION) $max_skew

# SCAN ORDER
# The chains are stitched again along the clock leaves before any hold repair.
order_scan_chains $scan_strip_height $build_dir/scan_chains.json first_stage

set_propagated_clock [all_clocks]

# PORT BUDGETS BEHIND THE TREE
# With the tree built, the SDC puts each port budget on the register closest
# to the mean clock arrival, so it is read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
free_test_inputs

# SETUP AND HOLD REPAIR
# HOLD_REPAIR_ARGS carries the router's own hold repair options, which the
# tool settings give.
set hold_margin 10
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
set report $build_dir/reports/cts
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $report/latency_$corner.rpt
    report_clock_skew -corner $corner -digits 1 > $report/skew_$corner.rpt
}
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report/hold_paths.rpt
report_checks -path_delay max -corner slow -from [all_inputs] -format full_clock_expanded -digits 1 > $report/input_paths.rpt
report_checks -path_delay max -corner slow -to [all_outputs] -format full_clock_expanded -digits 1 > $report/output_paths.rpt
puts [format "cts: %d cells, setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, %d s" \
    [llength [[ord::get_db_block] getInsts]] \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [expr {[clock seconds] - $started}]]

save_stage cts
