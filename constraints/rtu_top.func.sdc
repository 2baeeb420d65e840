# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# The layout flow times both corners in one session, where the register
# nearest the mean is not the one that a session of the fast corner alone
# picks. The flow names that one, which sets the ports' hold.
if {[info exists ::port_reference_pin]} {
    set core_edge [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
    set core_edge [at_mean_arrival clk]
}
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
# The chains are idle in this mode, but the tiles' models still carry scan_in
# checks, and the last flop of each chain drives its scan_out. Test buses cross
# the die from the west edge to the far tiles, so their ports take only 100 ps
# of outside share here. The test modes keep the tester's budget.
set_input_delay {*}$core_edge -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# REGISTER PORT
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_edge -max 2000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 2000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every path between them enters a two-stage
# synchronizer or is held stable by the request and acknowledge handshake, so it
# is bounded to one core period for the latency that the handshake assumes, and
# its hold check has no meaning.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# Both resets are asserted asynchronously at their pins, so the pins have no
# clock. Each pin clears the reset synchronizer of its own clock, whose output
# falls with the pin and rises two edges after it. The fall reaches, on clk, the
# root register of the reset tree and the port enables at the core's pins, and
# on reg_clk the register block's csr_ack register and its reset register, which
# sample it alone. It also reaches the register block's port state and request
# level through an OR with that reset register, which holds the fall off until
# the edge after it, except in the cycle after a release. The state is then in
# reset already, and the block does not depend on the spread of the fall between
# its registers. The bound keeps every path of the fall within one core period
# of the pin. The rise starts at a synchronizer register and is timed on its
# clock like any other path.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
# A zero input delay keeps the bound above in force and keeps the pins from
# reading as unconstrained when the reset tree is timed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
