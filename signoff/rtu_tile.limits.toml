# rtu_tile: one of eight traversal tiles, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the planned 27,000 instances of the tile

[limits]
ir_drop_pct = 0.4              # tile share of 2.4% at peak (3% per rail at 1.25 times peak, less 2.0% in the top grid)

[routing]
top_layer = "M6"               # tiles route on M1 to M6
top_supply_layer = "M6"        # M7 and above belong to the top

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0               # scan at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"
max = 12000                    # outline at 58% routed utilization for the cells of the RTL freeze (74.25 um today, up to about 81.5 um wide by 146.34 um)
