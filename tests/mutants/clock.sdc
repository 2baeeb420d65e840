create_clock -name clk -period 1.176 [get_ports clk]
