source flow/rtu_top/setup.tcl

# NETLIST
read_kit SS
read_verilog $netlist
link_design $design
read_sdc $sdc
set_kit_rules
source $::env(TOP_LAYOUT_HOOK)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_site [[lindex [$db getLibs] 0] findSite $site]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# OUTLINE
# The die follows from the tile's size, rounded up to whole sites and rows.
set tile [$db findMaster rtu_tile]
set tile_width [expr {(([$tile getWidth] + $site_width - 1) / $site_width) * $site_width}]
set tile_height [expr {(([$tile getHeight] + $row_height - 1) / $row_height) * $row_height}]
set channel [expr {$channel_sites * $site_width}]
set leg [expr {$leg_sites * $site_width}]
set band [expr {$band_rows * $row_height}]
set south_strip [expr {$south_strip_rows * $row_height}]

set die_width [expr {5 * $tile_width + 4 * $channel}]
set die_height [expr {$south_strip + 2 * $tile_height + $band}]
set band_bottom [expr {$south_strip + $tile_height}]
set notch_x [expr {3 * $tile_width + 2 * $channel + $leg}]
set notch_y [expr {$band_bottom + $band}]
set um [expr {1.0 / $dbu}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, notch from (%.3f, %.3f) um" \
    [expr {$tile_width * $um}] [expr {$tile_height * $um}] [expr {$die_width * $um}] [expr {$die_height * $um}] \
    [expr {$notch_x * $um}] [expr {$notch_y * $um}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]] \
    -core_area [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# NOTCH
# The BVH cache owns the north-east corner. Rows reaching it are cut back to
# its west edge, including the band's two top rows: the grid's M7 straps end
# short of the blocked notch, at the rail below them, so the rail between those
# rows would get no via stack east of the elbow and feed its cells only from
# the elbow, up to 160 um along M1 and M2 (the top cells' worst drop sat there,
# 21.6 mV of estimated drop against 8.3 mV with the rows cut). Placement is
# blocked over the notch here, and every metal layer once the node pins stand
# on its edges.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $notch_y - $row_height} continue
    set name [$row getName]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL \
        [expr {($notch_x - $x) / $site_width}] $site_width
}
odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height

# TILES
# Southern tiles stand as drawn with their pins facing north into the band.
# Northern tiles are mirrored about the x axis, so their pins face south.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtu_tile"} continue
    if {![regexp {u_tile(\d)$} [$inst getName] -> index] || ![dict exists $tile_slots $index]} {
        error "floorplan: tile [$inst getName] has no slot"
    }
    lassign [dict get $tile_slots $index] tile_row column
    set x [expr {$column * ($tile_width + $channel)}]
    if {$tile_row eq "south"} {
        set y $south_strip
        $inst setOrient R0
    } else {
        set y $notch_y
        $inst setOrient MX
    }
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# TAPS
# Rows are cut around the tiles with a halo that keeps cells off their pins.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

# PINS ON THE DIE EDGES
# Ray, result, register, clock and test ports enter the west end of the band.
# Intersection ports sit on the south edge at the foot of the channel that
# carries their wires up to the hit merge and the leaf arbiter.
set band_low [expr {$band_bottom * $um}]
set band_high [expr {$notch_y * $um}]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$band_low-$band_high
lassign $south_port_channel west_tile east_tile
set channel_west [[[$block findInst $west_tile] getBBox] xMax]
set channel_east [[[$block findInst $east_tile] getBBox] xMin]
set foot [expr {($channel_west + $channel_east) / 2.0 * $um}]
set_io_pin_constraint -pin_names [get_ports $south_ports] \
    -region bottom:[expr {$foot - $south_port_span / 2}]-[expr {$foot + $south_port_span / 2}]

# PINS ON THE NOTCH EDGES
# Node ports follow the cache's bank order: 0 and 1 down the notch's west edge
# from its north end, 2 and 3 along its south edge from the elbow east. Each
# pin ends on the notch's edge, on a routing track.
proc place_node_pins {port edge layer first pitch depth} {
    set position $first
    foreach group $::node_groups {
        foreach name [lsort -dictionary [lmap port_pin [get_ports ${port}_${group}*] {get_full_name $port_pin}]] {
            if {$edge eq "west"} {
                place_pin -pin_name $name -layer $layer -location [list [expr {$::notch_x * $::um - $depth / 2}] $position] \
                    -pin_size [list $depth 0.024]
            } else {
                place_pin -pin_name $name -layer $layer -location [list $position [expr {$::notch_y * $::um - $depth / 2}]] \
                    -pin_size [list 0.024 $depth]
            }
            set position [expr {$position + $pitch}]
        }
    }
    return $position
}

set west_first [expr {0.012 + 0.048 * ceil(($notch_y * $um + 0.5) / 0.048)}]
set west_half [expr {0.048 * ceil(($die_height - $notch_y) * $um / 2 / 0.048)}]
set south_first [expr {0.012 + 0.048 * ceil(($notch_x * $um + 0.5) / 0.048)}]
set south_half [expr {0.048 * ceil(($die_width - $notch_x) * $um / 2 / 0.048)}]
set ends {}
lappend ends [place_node_pins node1 west $notch_west_layer $west_first $notch_west_pitch $pin_depth]
lappend ends [place_node_pins node0 west $notch_west_layer [expr {$west_first + $west_half}] $notch_west_pitch $pin_depth]
lappend ends [place_node_pins node2 south $notch_south_layer $south_first $notch_south_pitch $pin_depth]
lappend ends [place_node_pins node3 south $notch_south_layer [expr {$south_first + $south_half}] $notch_south_pitch $pin_depth]
lassign $ends node1_end node0_end node2_end node3_end
if {$node1_end > $west_first + $west_half || $node0_end > $die_height * $um
    || $node2_end > $south_first + $south_half || $node3_end > $die_width * $um} {
    error "floorplan: node pins overrun their stretch of the notch edge ($ends)"
}

# The rails' via stacks rise to every M7 strap at the south edge, so the
# intersection pins keep clear of each strap by a pin's end spacing.
set excludes {}
set strap_clearance 0.3
for {set x [expr {$m7_pitch / 4}]} {$x < $die_width * $um} {set x [expr {$x + $m7_pitch / 2}]} {
    lappend excludes -exclude bottom:[expr {$x - $strap_clearance}]-[expr {$x + $m7_width + $strap_clearance}]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks {*}$excludes

# Every metal layer is blocked over the notch. On M4 and M5 the blockage stands
# off the edge that holds their pins, and on M2 off the rails' cut ends, by more
# than a line end's spacing.
set standoff [expr {round(0.2 * $dbu)}]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set x $notch_x
    set y $notch_y
    switch -- [$layer getName] {
        M2 -
        M4 { set x [expr {$notch_x + $standoff}] }
        M5 { set y [expr {$notch_y + $standoff}] }
    }
    odb::dbObstruction_create $block $layer $x $y $die_width $die_height
}

# SCAN SWAP
swap_scan_flops $scan_enable

save_stage floorplan
report_design_area
