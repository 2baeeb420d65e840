source flow/rtu_top/setup.tcl

load_stage pdn SS
read_sdc $sdc
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer

free_test_inputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STEERING
# Partial blockages over the channels and the south strip hold the top's logic
# in the band during global placement, so that only cells pulled there by tile
# or port pins land in them. They are removed before legalization.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtu_tile"} {
        lappend tiles $inst
    }
}
set steering {}
foreach left $tiles {
    foreach right $tiles {
        set a [$left getBBox]
        set b [$right getBBox]
        if {[$a yMin] != [$b yMin] || [$b xMin] <= [$a xMax] || [$b xMin] - [$a xMax] > 12 * $dbu} continue
        lappend steering [odb::dbBlockage_create $block [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
    }
}
set die [$block getDieArea]
set lowest [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] yMin}]]
lappend steering [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $lowest]
foreach blockage $steering {
    $blockage setMaxDensity $steering_density
}

# CLUSTER
# The top's own logic gathers in the band between its tiles' node and hit pins,
# from x = 150 to 225 um, at up to 40% of the band's area there against 1 to 9%
# over most of the rest (clock tree stage of release-1.1), and most of the nets
# on gcell edges over the router's adjusted capacity join cells of that cluster.
# Partial blockages (cluster_boxes) cap the density there during global
# placement, so that the cluster spreads along the band (run route-5).
set band_bottom [tcl::mathfunc::max {*}[lmap inst $tiles {
    expr {[[$inst getBBox] yMin] == $lowest ? [[$inst getBBox] yMax] : 0}}]]
set band_top [tcl::mathfunc::min {*}[lmap inst $tiles {
    expr {[[$inst getBBox] yMin] > $band_bottom ? [[$inst getBBox] yMin] : [$die yMax]}}]]
foreach box $cluster_boxes {
    lassign $box x0 x1 density y0 y1
    set y0 [expr {$y0 eq "" ? $band_bottom : round($y0 * $dbu)}]
    set y1 [expr {$y1 eq "" ? $band_top : round($y1 * $dbu)}]
    set cluster [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] $y0 [expr {round($x1 * $dbu)}] $y1]
    $cluster setMaxDensity $density
    lappend steering $cluster
    puts [format "place: cluster blockage x %.1f to %.1f um, y %.2f to %.2f um, at most %d%%" \
        $x0 $x1 [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $density]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density
foreach blockage $steering {
    odb::dbBlockage_destroy $blockage
}

# SCAN STITCH
stitch_top_chains $build_dir/scan_chains.json
global_connect

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design

# SPARES
# The sets follow the port buffers, so that these count as logic to be reached.
source flow/lib/spares.tcl

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage place
check_stage place

save_stage place
write_verilog -remove_cells [list $tap_master] $build_dir/place.v
