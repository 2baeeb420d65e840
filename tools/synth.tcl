# SETTINGS FROM THE ENVIRONMENT
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "" } { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir

# LIBRARIES
# The first library sets the units (ps, fF), so the slow RVT set goes first.
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting SYNTH_THREADS 8]

# SOURCES
set boxes {}
foreach module [setting SYNTH_BLACKBOXES none] {
    if {$module ne "none"} { lappend boxes -blackbox $module }
}
# Modules that the named files instantiate are found in the library folder.
read_rtl -top $top -include [setting SYNTH_INCLUDE rtl] -library_dir [setting SYNTH_LIBRARY_DIR rtl] \
    {*}$boxes {*}[setting SYNTH_FILES]

if {[setting SYNTH_HIERARCHY flat] ne "flat"} {
    set_keep_hierarchy {*}[setting SYNTH_HIERARCHY]
}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that
# the sign-off RTL check pairs them with the source and scan reaches every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_results
