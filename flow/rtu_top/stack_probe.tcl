# STACK PROBE
# Measures how much of the top's global routing overflow the grid's rail via
# stacks cause. It loads the clock tree stage, takes out, in memory only, the
# chosen power shapes, and runs one global route with the flow's settings. The
# database on disk is never written.
#   PROBE_MODE = none    the grid as built (the reference)
#   PROBE_MODE = stacks  every via stack from the M2 rails to the M7 straps and
#                        its fill shapes taken out; rails and straps stay
# The result is a diagnosis, not a layout: without the stacks the rails
# carry no current to the straps.
source flow/rtu_top/setup.tcl

load_stage cts SS
read_sdc $sdc
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set mode $::env(PROBE_MODE)
if {$mode ni {none stacks}} {
    error "stack probe: PROBE_MODE is none or stacks, not '$mode'"
}
set out $::env(PROBE_DIR)
file mkdir $out

set removed 0
set block [ord::get_db_block]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set take 0
            if {[$box isVia]} {
                set via ""
                catch {set via [[$box getBlockVia] getName]}
                set take [regexp {^(VIA23|VIA34|VIA45|via5_6|via6_7_544_36)_} $via]
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                set take 1
            }
            if {$mode eq "stacks" && $take} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -verbose -allow_congestion -congestion_report_file $out/congestion_$mode.rpt

# Tracks over the adjusted capacity, summed over the reported gcell edges.
set channel [open $out/congestion_$mode.rpt]
set report [read $channel]
close $channel
set tracks 0
set edges 0
foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $report] {
    if {$usage > $capacity} {
        incr tracks [expr {$usage - $capacity}]
        incr edges
    }
}
puts "stack probe: mode $mode, $removed power shapes taken out, $tracks tracks over the adjusted capacity on $edges gcell edges"
