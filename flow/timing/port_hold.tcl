# HOLD AT THE INPUT PORTS
# One corner is loaded, the fast one, where hold binds. For each input port the
# worst hold path is traced to its register, with the register's clock arrival
# against the mean, the clock gate in its branch and the hold buffers on the
# path.
foreach lib $::env(PORT_HOLD_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_HOLD_NETLIST)
link_design $::env(PORT_HOLD_TOP)
read_spef $::env(PORT_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_HOLD_SDC)
set_propagated_clock [all_clocks]

proc gate_of {pin} {
    for {set step 0} {$step < 20} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            return $cell
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $pin] != 1} {
            return ""
        }
    }
    return ""
}

set means {}
set out [open $::env(PORT_HOLD_OUT) w]
puts $out "port,clock,register,slack_ps,hold_buffers,hold_buffer_delay_ps,clock_early_ps,clock_late_ps,mean_ps,gate,gate_delay_ps"
foreach port [get_ports -filter "direction==input"] {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set endpoint [get_property $path endpoint]
    set register [get_cells -of_objects $endpoint]
    if {[get_property $register is_macro]} continue
    set clock [get_name [get_property $path endpoint_clock]]
    if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock]
    }

    # hold buffers on the path
    set buffers 0
    set buffer_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match hold* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
            incr buffers
            set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }

    set clock_pin [get_pins [get_full_name $register]/CLK]
    set gate [gate_of $clock_pin]
    set gate_delay ""
    if {$gate ne ""} {
        set gate_delay [expr {[get_property [get_pins [get_full_name $gate]/GCLK] arrival_max_rise]
                              - [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]}]
        set gate [get_full_name $gate]
    }
    puts $out [join [list [get_full_name $port] $clock [get_full_name $register] \
        [format %.1f [get_property $path slack]] $buffers [format %.1f $buffer_delay] \
        [format %.1f [get_property $clock_pin arrival_min_rise]] [format %.1f [get_property $clock_pin arrival_max_rise]] \
        [format %.1f [dict get $means $clock]] $gate [expr {$gate eq "" ? "" : [format %.1f $gate_delay]}]] ,]
}
close $out
puts "port hold: [llength [get_ports -filter "direction==input"]] input ports traced"
