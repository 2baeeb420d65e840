source flow/rtu_top/setup.tcl
set started [clock seconds]

# PORT BUFFER ECO ON THE ROUTED TOP
# Setup repair after placement may take a port buffer out of a path, which
# leaves the port meeting logic directly (result_ready on layout top-r4, run
# top-s5). Every data port whose net reaches a cell other than a buffer, or is
# driven by one, gets a buffer beside its pin here; only the nets that this
# touches are routed again, and the rest of the layout stays as routed.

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
set report $build_dir/reports/eco
file mkdir $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {clk reg_clk}

# A cell counts as logic unless it is a buffer (the tiles are macros, not logic).
proc is_logic {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {![string match BUF* [$master getName]]}]
}

set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {[is_logic $iterm]} {
            set logic 1
        }
    }
    if {$logic} {
        lappend unbuffered $bterm
    }
}
puts "eco: [llength $unbuffered] ports meet logic without a buffer: [lmap b $unbuffered {$b getName}]"

# The buffer stands one micron inside the die from the port's pin, and the
# placer then moves it to the nearest free site; every other cell is locked.
set die [$block getDieArea]
set added {}
set touched {}
global_route -start_incremental
foreach bterm $unbuffered {
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin] + $dbu), [$die xMax] - $dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin] + $dbu), [$die yMax] - $dbu)}]
    lappend touched $net
    foreach iterm [$net getITerms] {
        lappend touched [$iterm getNet]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [list [get_ports [$bterm getName]]] \
            -location $location -buffer_name eco_port_buffer -net_name eco_port_net]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -location $location -buffer_name eco_port_buffer -net_name eco_port_net]
    }
    set inst [$block findInst [get_name $buffer]]
    lappend added $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    set_dont_touch [get_cells [$inst getName]]
}
global_connect

foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -verbose
detailed_route -output_drc $report/drc.rpt -bottom_routing_layer $min_routing_layer \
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
puts "eco: [llength $added] port buffers added, $violations router violations"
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
foreach bterm $unbuffered {
    report_checks -through [get_ports [$bterm getName]] -path_delay max -corner slow -digits 1 >> $report/port_paths.rpt
    report_checks -through [get_ports [$bterm getName]] -path_delay min -corner fast -digits 1 >> $report/port_paths.rpt
}
puts [format "eco: setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, %d s" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [expr {[clock seconds] - $started}]]
