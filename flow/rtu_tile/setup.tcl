set design rtu_tile
set build_dir $::env(BUILD_DIR)
set sdc constraints/rtu_tile.func.sdc
source flow/lib/common.tcl
source flow/lib/scan.tcl

# FLOORPLAN
# The outline is sized for the routed tile. The clock tree, hold buffers and
# repair add cell area after the floorplan, which routed_growth carries ahead.
set utilization 0.575              ;# routed: cells, taps and end caps over the rows
set utilization_tolerance 0.005
set utilization_floor 0.50         ;# at the floorplan and once placed
set routed_growth 1.100            ;# routed over floorplan cell area, chains ordered by clock leaf, gates split by 32
set width_step 8                   ;# sites; the top's tracks repeat every 0.432 um
set core_height 144.18             ;# 534 rows of 0.27 um
set core_margin 1.08
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R
set keepouts {}                    ;# the whole core holds rows

# PINS
set pin_edge top
set pin_layers {M3 M5}
set pin_depth 0.3                  ;# room for the top's router to reach each pin
# The node ports enter the band from the notch, east of every tile but the two
# beneath it, so the node groups take the east end of the edge and the wide
# returns do not run along the other groups' pins.
set pin_groups {
    leaf_queue {leaf_valid leaf_ready leaf_done leaf_slot leaf_epoch leaf_index restart}
    bound_lanes {bound_valid bound_slot bound_epoch bound_terminate bound_value}
    ray_bus {ray_valid ray_beat ray_slot ray_epoch ray_walk ray_data}
    control {clk rst_n scan_en test_mode scan_in scan_out tile_id}
    node_request {node_req_valid node_req_ready node_req_index}
    node_return {node_rsp_valid node_rsp_data}
}

# POWER GRID
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set power_pin_layer M6

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# SCAN
set scan_enable scan_en
set scan_chains 4
set scan_strip_height 10.8
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set placement_density 0.66
set port_buffer BUFx2_ASAP7_75t_R

# SPARES
# Sets on a grid of this pitch leave no logic cell more than 30 um from one.
set spare_prefix spare_
set spare_pitch 40                 ;# um between the grid's sets
set spare_reach 27                 ;# um; the check allows 30, the rest is for legalization
set spare_units {}
