# GATED PORT REGISTERS
# The tree builder takes a clock gate's clock pin for a sink like any
# register, so the registers behind a gate follow the mean by the gate's own
# delay, and as port registers they need hold buffers against budgets that
# count from the mean. The gate in front of each such group is moved up the
# tree, through buffers only, onto the net that puts its registers nearest
# the middle of the window given around the mean of the late arrivals at SS.
# No gate is moved onto a dont_touch net, so the designed trunk stays as
# built.

proc port_capture_registers {ports slack_limit} {
    set registers {}
    foreach path [find_timing_paths -from $ports -path_delay min -corner fast \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {[get_property $cell is_macro]} continue
        dict set registers [get_full_name $cell] 1
    }
    return [dict keys $registers]
}

proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

proc clock_loads {iterm} {
    lmap other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} continue
        set other
    }
}

# Late arrivals, which with two corners loaded are the slow corner's.
proc arrival_at {iterms} {
    set times [lmap iterm $iterms {
        get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc slow_mean {clock} {
    set times [lmap pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        get_property $pin arrival_max_rise
    }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc unit_registers {unit} {
    foreach iterm [[$unit getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_loads $iterm]
        }
    }
    return {}
}

# The nets above a unit, up through buffers, as far as the first dont_touch
# net.
proc nets_above {unit} {
    set nets {}
    set iterm $unit
    while {1} {
        set driver [clock_driver $iterm]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set iterm [clock_input [$driver getInst]]
        if {$iterm eq "" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} break
        lappend nets [$iterm getNet]
    }
    return $nets
}

# Hold slack at FF of the paths that leave the registers. A register that is
# clocked earlier launches earlier, so a group moves up only as far as this
# slack allows beyond the repair's margin. A port register that feeds the
# next stage through little logic would only hand its hold buffers on. Scan
# shift paths are left out, since the chains follow the clock leaves and only
# the link into and out of each group changes.
proc outgoing_hold_slack {iterms} {
    set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    foreach path [find_timing_paths -from $pins -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1] {
        if {[get_property [get_property $path endpoint] lib_pin_name] ne "SI"} {
            return [get_property $path slack]
        }
    }
    return 1e6
}

proc lift_port_registers {clock ports low high margin} {
    set block [ord::get_db_block]
    set units {}
    foreach name [port_capture_registers $ports 15] {
        set register [[$block findInst $name] findITerm CLK]
        if {$register eq "NULL" || [$register getNet] eq "NULL"} continue
        set driver [clock_driver $register]
        if {$driver eq ""} continue
        if {![get_property [get_cells [[$driver getInst] getName]] is_clock_gate]} continue
        set unit [clock_input [$driver getInst]]
        if {$unit ne ""} {
            dict set units $unit 1
        }
    }
    set target [expr {($low + $high) / 2.0}]
    set lifts 0
    set before {}
    for {set pass 0} {$pass < 2} {incr pass} {
        estimate_parasitics -placement
        set mean [slow_mean $clock]
        foreach unit [dict keys $units] {
            set registers [unit_registers $unit]
            set best [$unit getNet]
            set best_offset [expr {[arrival_at $registers] - $mean}]
            if {$pass == 0} {
                lappend before $best_offset
            }
            set start $best_offset
            set allowance [expr {[outgoing_hold_slack $registers] - $margin}]
            set level 0
            set best_level 0
            foreach net [nets_above $unit] {
                if {$best_offset <= $high} break
                incr level
                $unit disconnect
                $unit connect $net
                estimate_parasitics -placement
                set offset [expr {[arrival_at $registers] - $mean}]
                if {$start - $offset > $allowance} break
                if {$offset >= $low && abs($offset - $target) < abs($best_offset - $target)} {
                    set best $net
                    set best_offset $offset
                    set best_level $level
                }
                if {$offset < $low} break
            }
            if {[$unit getNet] ne $best} {
                $unit disconnect
                $unit connect $best
                estimate_parasitics -placement
            }
            if {$pass == 0 && $best_offset > $high} {
                puts [format "cts: %s stays %.1f ps off the mean, %d nets above it to try, %.1f ps of outgoing hold slack to spend" \
                    [[$unit getInst] getName] $best_offset [llength [nets_above $unit]] $allowance]
            }
            if {$best_level} {
                incr lifts $best_level
                puts [format "cts: %s up %d, %d registers from %.1f to %.1f ps off the mean" \
                    [[$unit getInst] getName] $best_level [llength $registers] $start $best_offset]
            }
        }
    }
    estimate_parasitics -placement
    set mean [slow_mean $clock]
    set after [lmap unit [dict keys $units] { expr {[arrival_at [unit_registers $unit]] - $mean} }]
    set summary [lmap values [list $before $after] {
        format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }]
    puts [format "cts: %d port register groups lifted %d levels, off the mean at SS %s before, %s after" \
        [dict size $units] $lifts {*}$summary]
}
