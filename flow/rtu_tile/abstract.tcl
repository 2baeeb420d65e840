source flow/rtu_tile/setup.tcl

# ROUTED TILE
# Each corner's view is written in a session that loads only that corner, from
# the routed tile with its extracted wires and built clock tree.
set corner $::env(CORNER)
set route_dir $build_dir/route
read_kit $corner
read_db $route_dir/final.odb
set view_dir $build_dir/abstract
file mkdir $view_dir

# VIEW CONSTRAINTS
# The timing model is written from the functional constraints less the input
# drivers, which the model would otherwise count into every arc, and with the
# scan inputs free so that their checks stay in the model.
set source [open $sdc]
set view_sdc $view_dir/rtu_tile.view.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]
set_kit_rules
read_spef $route_dir/eco.spef

# TIMING MODEL
write_timing_model -library_name rtu_tile_$corner -cell_name $design $view_dir/rtu_tile_$corner.lib
report_clock_latency -digits 1 > $view_dir/latency_$corner.rpt

# LEF
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/rtu_tile.lef
}
