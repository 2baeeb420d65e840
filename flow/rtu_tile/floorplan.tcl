source flow/rtu_tile/setup.tcl

# NETLIST
read_kit SS
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc
set_kit_rules

# CELL AREA AFTER THE SCAN SWAP
# Each flop is counted at the area of the scan twin that replaces it below.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The height is fixed by the top's arrangement. The width follows from the
# routed area at the target utilization, and the die is rounded to the nearest
# width step, so that a tile pitch of whole steps keeps every pin on the top's
# tracks.
set routed_area [expr {$cell_area * $routed_growth}]
set die_width [expr {$routed_area / $utilization / $core_height + 2 * $core_margin}]
set die_sites [expr {round($die_width / $site_width / $width_step) * $width_step}]
set die_width [expr {$die_sites * $site_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d flops, cell area %.1f um2 after the scan swap, %.1f um2 routed, core %.3f x %.3f um, %.1f%% routed" \
    $flop_count $cell_area $routed_area $core_width $core_height [expr {100 * $routed_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# SCAN SWAP
swap_scan_flops $scan_enable

# PINS
# All signal pins sit on the north edge, in the order of pin_groups, west to
# east. Slots alternate between every fourth M3 track and every third M5 track,
# and the pins are spread evenly over the slots of the edge.
set slots {}
set pin_sizes {}
foreach layer_name $pin_layers step {4 3} {
    set layer [[$db getTech] findLayer $layer_name]
    dict set pin_sizes $layer_name [list [expr {double([$layer getWidth]) / $dbu}] $pin_depth]
    set grid [$block findTrackGrid $layer]
    set index 0
    foreach x [$grid getGridX] {
        set um [expr {double($x) / $dbu}]
        if {$index % $step == 0 && $um > $core_margin && $um < $die_width - $core_margin} {
            lappend slots [list $um $layer_name]
        }
        incr index
    }
}
set slots [lsort -real -index 0 $slots]

set ordered_pins {}
foreach {group ports} $pin_groups {
    foreach port $ports {
        set bits [lsort -dictionary [lmap bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name ne $port && ![string match "$port\\\[*" $name]} continue
            set name
        }]]
        if {![llength $bits]} {
            error "pins: port $port of group $group not found"
        }
        lappend ordered_pins {*}$bits
    }
}
set port_count [llength [$block getBTerms]]
set supply_count [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set bterm
}]]
if {[llength $ordered_pins] != $port_count - $supply_count} {
    error "pins: [llength $ordered_pins] grouped, [expr {$port_count - $supply_count}] ports in the design"
}
if {[llength $ordered_pins] > [llength $slots]} {
    error "pins: [llength $ordered_pins] pins for [llength $slots] slots on the north edge"
}

set stride [expr {double([llength $slots]) / [llength $ordered_pins]}]
set index 0
foreach pin $ordered_pins {
    lassign [lindex $slots [expr {int($index * $stride)}]] x layer_name
    place_pin -pin_name $pin -layer $layer_name -location [list $x $die_height] \
        -pin_size [dict get $pin_sizes $layer_name] -force_to_die_boundary
    incr index
}
set span [expr {[lindex $slots [expr {int(($index - 1) * $stride)}] 0] - [lindex $slots 0 0]}]
puts [format "pins: %d pins on the north edge, %.3f um apart on average" $index [expr {$span / ($index - 1)}]]

save_stage floorplan
