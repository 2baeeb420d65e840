# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every data port meets a top register over up to 350 um of wire. The outside
# share is the top's clock-to-output or setup, half of the spare logic time and
# the wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 750
set output_budget 690

# node request and return
set_input_delay {*}$outside -max $input_budget [get_ports {node_req_ready node_rsp_valid node_rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {node_req_ready node_rsp_valid node_rsp_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {node_req_valid node_req_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {node_req_valid node_req_index[*]}]

# ray bus
set_input_delay {*}$outside -max $input_budget [get_ports {ray_valid ray_beat[*] ray_slot[*] ray_epoch ray_data[*] ray_walk}]
set_input_delay {*}$outside -min 0 [get_ports {ray_valid ray_beat[*] ray_slot[*] ray_epoch ray_data[*] ray_walk}]

# bound lanes
set_input_delay {*}$outside -max $input_budget [get_ports {bound_valid[*] bound_slot[*] bound_epoch[*] bound_value[*] bound_terminate[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bound_valid[*] bound_slot[*] bound_epoch[*] bound_value[*] bound_terminate[*]}]

# leaf queue and restart
set_input_delay {*}$outside -max $input_budget [get_ports leaf_ready]
set_input_delay {*}$outside -min 0 [get_ports leaf_ready]
set_output_delay {*}$outside -max $output_budget [get_ports {leaf_valid leaf_done leaf_slot[*] leaf_epoch leaf_index[*] restart}]
set_output_delay {*}$outside -min 0 [get_ports {leaf_valid leaf_done leaf_slot[*] leaf_epoch leaf_index[*] restart}]

# reset and scan
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# tile number
# tile_id is tied at each instance, and the budget only keeps its fan-out timed.
set_input_delay {*}$outside -max $input_budget [get_ports {tile_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_id[*]}]
