# KIT
proc read_kit {corner} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef $::env(KIT_CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(KIT_LIBS_$corner) {
        read_liberty $lib
    }
}

# Repair and placement must not bring back the cells that synthesis kept out.
proc set_kit_rules {} {
    set_dont_use $::env(KIT_DONT_USE)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # The clock tree is routed on M5, whose resistance is under 40% of the
    # platform's blended clock wire value.
    set_wire_rc -clock -layer M5
}

# HOLD REPAIR
# The kit's rules keep out every cell of a fractional drive, the delay cells
# (HB*xp67) with them, so hold repair strung BUFx2 cells of some 12 ps each at
# FF, up to six on one input port (ray_in_data, release 1.5). Hold repair alone
# may use the delay cells. The cells on the data ports' nets are held while it
# runs, so that no port buffer is sized into a delay cell, which the port
# buffer check would not take for a buffer.
proc repair_hold {margin options} {
    set block [ord::get_db_block]
    set held_cells {}
    set held_nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        lappend held_nets [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
            lappend held_cells [get_cells [$inst getName]]
        }
    }
    set_dont_touch [concat $held_cells $held_nets]
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $margin {*}$options
    set_dont_use $::env(KIT_DONT_USE)
    unset_dont_touch [concat $held_cells $held_nets]

    # Later repair would take the delay cells for cells it must not use and
    # swap them out, which undid half the top's hold repair at global route.
    set delay_cells [get_cells -quiet -filter "ref_name=~HB*xp67_ASAP7_75t_*" *]
    if {[llength $delay_cells]} {
        set_dont_touch $delay_cells
    }
}

# STAGES
proc load_stage {stage corner} {
    read_kit $corner
    read_db $::build_dir/$stage.odb
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

proc report_stage {stage} {
    set report $::build_dir/reports/$stage
    file mkdir $report
    report_worst_slack -max -digits 1 > $report/setup_wns.rpt
    report_tns -digits 1 > $report/setup_tns.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report/setup_paths.rpt
    report_design_area > $report/area.rpt
    report_cell_usage > $report/cells.rpt
    puts "$stage: worst setup slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"
    report_design_area

    # Threshold flavours, counted over the cells that have a Liberty view.
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
            dict incr counts $flavour
            incr total
        }
    }
    dict for {flavour count} $counts {
        puts [format "$stage: %s %d cells (%.1f%%)" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
}

# CHECKS
# A stage fails on an untimed endpoint or port, an unplaced or illegal cell and a
# supply net that is not joined up.
proc check_stage {stage} {
    set report $::build_dir/reports/$stage
    file mkdir $report
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report/check_setup.rpt
    set channel [open $report/check_setup.rpt]
    set faults [string trim [read $channel]]
    close $channel
    if {$faults ne ""} {
        puts $faults
        error "$stage: constraints leave paths untimed (see $report/check_setup.rpt)"
    }
    check_placement -verbose -report_file_name $report/placement.rpt

    # The grid check follows shapes only, so the cells' supply pins are counted here.
    set open_supplies {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_supplies]} {
        error "$stage: [llength $open_supplies] supply pins on no net, such as [lindex $open_supplies 0]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $report/grid_$net.rpt
    }
}
