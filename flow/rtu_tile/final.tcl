source flow/rtu_tile/setup.tcl
set started [clock seconds]

load_stage eco SS

# FILLER CELLS
# The kit's rules keep the half-site filler out of repair, so the fillers are
# named here, widest first, to close every gap down to one site.
set fillers {}
foreach flavour {R L} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage final
write_verilog -remove_cells [list $tap_master {*}$fillers] $build_dir/final.v
puts [format "final: %d cells with fillers, %d s" [llength [[ord::get_db_block] getInsts]] [expr {[clock seconds] - $started}]]
