set utilization 0.58
set utilization_tolerance 0.04
set row_height 0.27
set pin_edge top
set pin_groups {
    data {data_in data_out}
    control {clk scan_en scan_in scan_out}
}
set scan_chains 1
set min_routing_layer M2
set max_routing_layer M6
set power_pin_layer M6
