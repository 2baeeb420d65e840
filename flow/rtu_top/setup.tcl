set design rtu_top
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc constraints/rtu_top.func.sdc
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/rtu_top/scan.tcl

# FLOORPLAN
# Sizes are in sites (0.054 um) and rows (0.27 um) and derived in the floorplan note.
# The tile's width and the channel are whole steps of 8 sites (0.432 um), so the
# tiles' M3 and M5 pins fall on the top's tracks.
set site asap7sc7p5t
set row_height 0.27
set channel_sites 192              ;# 10.368 um between neighbouring tiles
set leg_sites 460                  ;# 24.84 um of band beside the notch's west edge
set band_rows 260                  ;# 70.2 um of band south of the notch
set south_strip_rows 24            ;# 6.48 um under the southern tiles, for the intersection wires
set tile_halo 1.08
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Tile k serves node port k/2. Slots count west to east in each row.
set tile_slots {
    0 {north 2}
    1 {north 1}
    2 {north 0}
    3 {south 0}
    4 {south 1}
    5 {south 2}
    6 {south 3}
    7 {south 4}
}

# PINS
set west_ports {clk reg_clk rst_n reg_rst_n ray_in_* result_* csr_* scan_* test_mode}
set south_ports {leaf* hit*}
set south_port_channel {u_tile4 u_tile5} ;# the tiles beside the channel that carries their wires
set south_port_span 40.0           ;# centred on that channel
set node_groups {req_valid req_ready req_index rsp_valid rsp_ready rsp_data}
set notch_west_layer M4
set notch_west_pitch 0.192         ;# every fourth M4 track
set notch_south_layer M5
set notch_south_pitch 0.144        ;# every third M5 track
set pin_depth 0.3
set pin_sides [list west $west_ports south $south_ports notch_west {node0_* node1_*} notch_south {node2_* node3_*}]

# The BVH cache takes about this share of the die's width and height.
set notch_corner north_east
set notch_share {0.35 0.40}
set notch_tolerance 0.02
set macro_orientations {
    u_tile0 MX
    u_tile1 MX
    u_tile2 MX
    u_tile3 R0
    u_tile4 R0
    u_tile5 R0
    u_tile6 R0
    u_tile7 R0
}

# POWER GRID
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_offsets {-6 -2 2 6}         ;# strap centres from each bump column, um
set bump_map $build_dir/bumps.csv

# ROUTING
# The top routes signals on M2 to M7. M8 and M9 carry power only.
set min_routing_layer M2
set max_routing_layer M7

# SCAN
# The top's four chains follow u_tile5 on lines 8 to 11 of the test buses.
set scan_enable scan_en
set scan_chains 4
set scan_tile u_tile5
set scan_first_line 8
set scan_strip_height 10.8
set scan_lockup_latch DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# The scan enable and test mode are left free in the flow, unlike in the
# functional sign-off mode. The enable's tree is then built and the shift paths
# get hold repair, and the reset pins' paths through the test-mode bypass are
# repaired to the bound that the capture mode holds them to (with test_mode
# held low, those paths from rst_n missed by 184 ps in capture mode, run
# top-s3). Both inputs change at the mean clock arrival, as the tester's ports
# do in the test modes. Timed against the ideal edge, the enable took a chain
# of hold buffers as long as the clock tree's insertion delay to every tile.
proc free_test_inputs {} {
    set inputs [get_ports [list $::scan_enable test_mode]]
    unset_case_analysis $inputs
    set edge [at_mean_arrival clk]
    set_input_delay {*}$edge -max 0 $inputs
    set_input_delay {*}$edge -min 0 $inputs
}

# PORT BUDGETS AT THE FAST CORNER'S MEAN
# Sign-off times one corner a session, and at FF the input budgets count from
# the register nearest that corner's mean clock arrival. With both corners
# loaded the constraints pick another register, 19 ps later at FF on the top
# of the hold trials (run hold-1), and the ports then missed hold at sign-off
# by 13 ps. The top's constraints take the fast corner's register by name
# when the flow gives it. Arrivals are those of the constraints' own helper,
# midway between early and late.
proc read_sdc_at_fast_mean {sdc} {
    unset -nocomplain ::port_reference_pin
    read_sdc $sdc
    set sinks [::clock_arrival::sinks clk]
    if {![dict exists $sinks fast]} {
        error "sdc: no clock arrivals at the fast corner"
    }
    set fast [dict get $sinks fast]
    set mean [expr {[tcl::mathop::+ {*}[dict values $fast]] / [dict size $fast]}]
    set ranked [lmap {pin time} $fast { list [expr {abs($time - $mean)}] [get_full_name $pin] }]
    set ::port_reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "sdc: port budgets count from $::port_reference_pin, nearest the mean at FF"
}

# PLACEMENT
set steering_density 30            ;# percent, in channels and the south strip
set placement_density 0.6
# Partial blockages during global placement: x from, x to (um), density (percent),
# and y from, y to (um; the band's full height where left out).
set cluster_boxes {
    {150 225 25}
}
set port_buffer BUFx2_ASAP7_75t_R

# SPARES
# The register block and the hit merge get a set at their centre ahead of the grid.
set spare_prefix spare_
set spare_pitch 40                 ;# um between the grid's sets
set spare_reach 27                 ;# um; the check allows 30, the rest is for legalization
set spare_units {u_csr u_hit_merge}

# DROP ANALYSIS
# Until the workload's power exists, every tile draws the estimated peak density
# over its outline and the top's cells draw it over their area at the tile's
# utilization. The analysis runs at 1.25 times that, at the typical supply.
set peak_density 0.63              ;# W/mm2
set cell_utilization 0.58
set ir_scale 1.25
set ir_supply 0.7
