source flow/rtu_tile/setup.tcl

set corner $::env(CORNER)
load_stage place $corner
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
read_sdc $view_sdc
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]
set_kit_rules
estimate_parasitics -placement

# TIMING MODEL
write_timing_model -library_name rtu_tile_$corner -cell_name $design $view_dir/rtu_tile_$corner.lib

# LEF
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/rtu_tile.lef
}
