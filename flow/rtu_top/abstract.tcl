source flow/rtu_top/setup.tcl

# ROUTED TOP
# One corner a session, as for the tile, because a model written with several
# corners loaded takes the slow delays for the fast view too. The tiles enter
# by their own views of the same corner, and the wires by the port buffer ECO's
# extraction, which the fill after it leaves as they are.
set corner $::env(CORNER)
read_kit $corner
read_db $build_dir/final.odb
set view_dir $build_dir/abstract
file mkdir $view_dir

# VIEW CONSTRAINTS
# The functional constraints less the input drivers, which the model would
# otherwise count into every arc. Scan enable and test mode are left free, so
# that the scan ports' checks and the bypassed reset paths stay in the model.
set source [open $sdc]
set view_sdc $view_dir/rtu_top.view.sdc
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
read_spef $build_dir/eco.spef

# TIMING MODEL
# The clock pins carry the tree's insertion delay as clock tree path arcs.
write_timing_model -library_name rtu_top_$corner -cell_name $design $view_dir/rtu_top_$corner.lib
report_clock_latency -digits 1 > $view_dir/latency_$corner.rpt

# LEF
# Every occupied layer is obstructed over the whole outline. The notch's own
# blockages reach every metal layer, so the cache's corner is closed on M1 to
# M9 as well, and only the pins on its edges stay open.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/rtu_top.lef
}
