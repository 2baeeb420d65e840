# PORT BUFFERS
# Setup repair may take a port buffer out of a path and leave the port meeting
# logic directly (result_ready on layout top-r4, run top-s5). Every data port
# whose net reaches a cell other than a buffer, or is driven by one, gets a
# buffer one micron inside its pin, which the placer then moves to the nearest
# free site. A hardened block counts as a buffer here. The nets that the
# buffers touch are returned for routing.
proc buffer_bare_ports {port_buffer clock_ports} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bare {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![string match BUF* [$master getName]]} {
                lappend bare $bterm
                break
            }
        }
    }
    puts "eco: [llength $bare] ports meet logic without a buffer: [lmap bterm $bare {$bterm getName}]"

    set die [$block getDieArea]
    set added {}
    set touched {}
    foreach bterm $bare {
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
    return [list $bare $added $touched]
}

# PLACE AND ROUTE THE CHANGE
# Only the added cells move, and only the touched nets and those that repair
# changed are routed again. Returns the router's violation count.
proc route_change {added touched report} {
    set block [ord::get_db_block]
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
    detailed_route -output_drc $report/drc.rpt -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -verbose 1
    check_placement -verbose

    drt::check_drc -output_file $report/drc_final.rpt
    set violations 0
    if {[file exists $report/drc_final.rpt]} {
        set channel [open $report/drc_final.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    return $violations
}

# TIMING ON EXTRACTED WIRES
# Whatever setup or hold miss is left on the extracted parasitics is repaired
# here. The cells that repair adds, and the nets on their pins, are returned
# for routing.
proc repair_extracted_timing {hold_margin} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    if {[worst_slack -max -corner slow] < 0} {
        repair_timing -setup
    }
    if {[worst_slack -min -corner fast] < 0} {
        repair_hold $hold_margin {}
    }
    set added {}
    set touched {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [$iterm getNet]
                }
            }
        }
    }
    puts "eco: timing repair added [llength $added] cells"
    return [list $added $touched]
}
