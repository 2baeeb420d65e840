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
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
free_test_inputs
set report $build_dir/reports/route
file mkdir $report

# SPARE FLOPS
# The tree is built, so the spare flops can now be kept from repair.
set_dont_touch [get_cells ${spare_prefix}*_flop]

# GLOBAL ROUTE
# Edges over the adjusted capacity are let through where they still have free
# tracks. The stage then fails on its log if any edge is over its real capacity.
set layer_adjustment 0.25
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
puts "route: layer adjustment $layer_adjustment on $min_routing_layer to $max_routing_layer"
global_route -verbose -congestion_report_file $report/congestion.rpt

# REPAIR ON GLOBAL ROUTES
set hold_margin 10
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
estimate_parasitics -global_routing
read_sdc_at_fast_mean $sdc
free_test_inputs
repair_design
repair_timing -setup
repair_hold $hold_margin $hold_options
detailed_placement
check_placement -verbose

# GLOBAL ROUTE AFTER REPAIR
# Repair changes several thousand nets around the tiles' pins. Routed again
# only where they changed, the band came out 1,544 tracks over capacity where a
# whole route of the same layout leaves a few tens, so every net is routed
# again from scratch.
global_route -verbose -congestion_report_file $report/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage global_route
puts [format "route: global route, %d cells, setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, %d s" \
    [llength [[ord::get_db_block] getInsts]] \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [expr {[clock seconds] - $started}]]

# DETAILED ROUTE
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
detailed_route -output_drc $report/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# HOLD ON EXTRACTED WIRES
# Routed clock wires shift the arrival at neighbouring scan flops by a few ps
# more than the estimates show, and the direct scan paths have no slack to
# absorb it. Hold is repaired once more on the extracted wires, and only the
# nets that this touches are routed again.
extract_parasitics -ext_model_file $rules
write_spef $build_dir/route_first.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_first.spef
}
read_sdc_at_fast_mean $sdc
free_test_inputs
puts [format "route: before the hold repair, hold at FF %.1f ps" [worst_slack -min -corner fast]]
global_route -start_incremental
repair_hold $hold_margin $hold_options
detailed_placement
global_route -end_incremental -verbose
detailed_route -output_drc $report/drc_hold.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
check_placement -verbose

# ROUTER CHECK
drt::check_drc -output_file $report/drc_final.rpt
set violations 0
if {[file exists $report/drc_final.rpt]} {
    set channel [open $report/drc_final.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "route: $violations router violations"

# The database and DEF are written before the last extraction. A route with
# violations is kept for inspection and then stops the flow.
save_stage route
if {$violations > 0} {
    error "route: $violations router violations left (see $report/drc_final.rpt)"
}

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
report_stage route
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $report/latency_$corner.rpt
    report_clock_skew -corner $corner -digits 1 > $report/skew_$corner.rpt
}
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
puts [format "route: detailed route, %d cells, setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, %d s" \
    [llength [[ord::get_db_block] getInsts]] \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [expr {[clock seconds] - $started}]]
