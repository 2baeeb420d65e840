# CLOCKS
# Both clock pins run at the tester's scan rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The chains capture with the reset synchronizers bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# RAY AND RESULT PORTS
set ray_inputs [get_ports {ray_in_valid ray_in_data[*] ray_in_tag[*] result_ready}]
set ray_outputs [get_ports {ray_in_ready result_valid result_tag[*] result_distance[*] result_prim[*]}]
set_input_delay {*}$core_edge -max 530 $ray_inputs
set_input_delay {*}$core_edge -min 0 $ray_inputs
set_output_delay {*}$core_edge -max 530 $ray_outputs
set_output_delay {*}$core_edge -min 0 $ray_outputs

# NODE PORTS
set node_inputs [get_ports {node*_req_ready node*_rsp_valid node*_rsp_data[*]}]
set node_outputs [get_ports {node*_req_valid node*_req_index[*] node*_rsp_ready}]
set_input_delay {*}$core_edge -max 410 $node_inputs
set_input_delay {*}$core_edge -min 0 $node_inputs
set_output_delay {*}$core_edge -max 410 $node_outputs
set_output_delay {*}$core_edge -min 0 $node_outputs

# INTERSECTION PORTS
set intersection_inputs [get_ports {leaf*_req_ready hit*_valid hit*_slot[*] hit*_found hit*_terminate hit*_distance[*] hit*_prim[*]}]
set intersection_outputs [get_ports {leaf*_req_valid leaf*_req_data[*] hit*_ready}]
set_input_delay {*}$core_edge -max 590 $intersection_inputs
set_input_delay {*}$core_edge -min 0 $intersection_inputs
set_output_delay {*}$core_edge -max 590 $intersection_outputs
set_output_delay {*}$core_edge -min 0 $intersection_outputs

# SCAN PORTS
set_input_delay {*}$core_edge -max 530 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 530 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# REGISTER PORT
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_edge -max 2000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 2000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# CLOCK CROSSINGS
# The tester pulses one capture clock at a time, so no functional crossing
# launches and captures on the same pulse. The crossings keep the bound of the
# functional mode, one core period, and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# With the synchronizers bypassed the reset pins reach the registers behind
# them directly (the reset tree's root, the port enables, the register block's
# csr_ack and reset registers, and its state through the reset register's OR)
# and have no clock. They keep the functional bound of one core period, and
# their hold check is meaningless for a pin that the tester holds for many
# cycles.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
