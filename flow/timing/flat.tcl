set out $::env(FLAT_OUT)
file mkdir $out

# DESIGN
# Linked from Liberty alone, since only timing is wanted.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# The top's file covers its own nets up to the block pins, and each block's
# file is read below its instance.
proc read_parasitics {} {
    if {$::env(FLAT_SPEF) ne ""} {
        read_spef $::env(FLAT_SPEF)
    }
    foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
        read_spef -path $instance $spef
    }
}
read_parasitics

# A driver without parasitics is timed as if it had no wire, so a missing or
# misnamed file must stop the run. Drivers that nothing loads (an unused carry
# output, an unread input) are the only ones let through.
proc unannotated_loads {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net in {"" NULL}} continue
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$loads > 0} {
            lappend loaded $name
        }
    }
    return $loaded
}
set missing [unannotated_loads]
if {[llength $missing] && ![info exists ::env(FLAT_UNANNOTATED_OK)]} {
    puts "flat: [llength $missing] loaded drivers have no parasitics, for example [lrange $missing 0 4]"
    error "flat: parasitics are missing"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the constraints
# measure only once the tree is marked as built.
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The arrival query in the constraints reduces each net before set_load and the
# drivers are final, so the files are read again.
read_parasitics

# SLACK
# The summary is written last, so that its presence marks a finished session.
set summary [list "unannotated\t[llength $missing]"]
foreach {side check} {max setup min hold} {
    lappend summary "${check}_wns\t[worst_slack -$side]"
    lappend summary "${check}_tns\t[total_negative_slack -$side]"
}

# Every endpoint's worst path, for the boundary and skew figures.
report_checks -path_delay max -format summary -group_path_count 10000000 -digits 3 > $out/setup_ends.txt
report_checks -path_delay min -format summary -group_path_count 10000000 -digits 3 > $out/hold_ends.txt
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 -fields {slew cap fanout} -digits 2 > $out/setup.rpt
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 -fields {slew cap fanout} -digits 2 > $out/hold.rpt

# PATHS ACROSS BLOCK PINS
if {$::env(FLAT_BLOCKS) ne ""} {
    set pins [get_pins -of_objects [get_cells $::env(FLAT_BLOCKS)]]
    foreach {side check} {max setup min hold} {
        report_checks -path_delay $side -through $pins -group_path_count 20 -format json > $out/${check}_crossing.json
        report_checks -path_delay $side -through $pins -group_path_count 3 -format full_clock_expanded -digits 2 \
            > $out/${check}_crossing.rpt
    }
}

# STAGE LOGIC
# The worst setup path into every endpoint, with the arrivals at its first point
# and its last, so that the logic after the launching register's output can be
# set against the stage budget. The points of about one path in 60 cannot be
# read from the whole list at the top, so those paths are found again one
# endpoint at a time.
proc path_points {path_end} {
    set points [get_property $path_end points]
    set fields {}
    foreach point [list [lindex $points 0] [lindex $points end]] {
        lappend fields [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    return $fields
}

if {[info exists ::env(FLAT_STAGE_LOGIC)]} {
    set channel [open $out/stages.tsv w]
    set again 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        if {[llength [get_property $path_end points]] < 2} continue
        set fields {}
        foreach side {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $side]
            lappend fields [expr {$clock eq "" ? "none" : [get_name $clock]}]
        }
        if {[catch {path_points $path_end} points]} {
            incr again
            set endpoint [get_property $path_end endpoint]
            set points [path_points [lindex [find_timing_paths -path_delay max -to $endpoint -endpoint_path_count 1] 0]]
        }
        lappend fields {*}$points [get_property $path_end slack]
        puts $channel [join $fields \t]
    }
    close $channel
    puts "flat: stage paths written, $again found again by endpoint"
}

# CLOCK ARRIVALS
set arrivals [open $out/arrivals.tsv w]
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    puts $arrivals [join [list [get_full_name $pin] [join $clocks ,] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
close $arrivals
report_clock_latency > $out/clocks.rpt
report_clock_skew >> $out/clocks.rpt
report_clock_skew -hold >> $out/clocks.rpt

lappend summary "registers\t[llength [all_registers -clock_pins]]"
set channel [open $out/summary.tsv w]
puts $channel [join $summary \n]
close $channel
puts "flat: $::env(FLAT_TOP) timed, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
