source flow/rtu_tile/setup.tcl

load_stage pdn SS
read_sdc $sdc
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Scan enable and test mode are left free in the flow, unlike in the functional
# sign-off mode, so that shift paths are timed and get hold repair.
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# SCAN STITCH
stitch_scan_chains $scan_chains $scan_strip_height $scan_out_buffer $build_dir/scan_chains.json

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
global_connect

# REPORTS
estimate_parasitics -placement
report_stage place
check_stage place

save_stage place
write_verilog -remove_cells [list $tap_master] $build_dir/place.v
