# rtu_top: the traversal unit, eight rtu_tile instances and the top's own logic
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the planned 17,000 instances of the top's own logic

[limits]
ir_drop_pct = 2.0              # top share of 2.4% at peak (3% per rail at 1.25 times peak, less 0.4% inside a tile)

[routing]
top_layer = "M7"               # the top routes on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[timing]
max_delay_ns = 1.176           # crossings between reg_clk and clk, and the asynchronous resets, within one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0               # scan at 100 MHz on both clock pins
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ray_in_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "node*"
modes = ["func"]
input_ns = [0.0, 0.410]        # the BVH cache abuts the notch edges
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "leaf*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]          # against reg_clk
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_node_tests_per_cycle"
min = 3.0                      # sustained workload at the planned rays in flight

[[goal]]
figure = "die_area_um2"
max = 166500                   # bounding box of the L with tiles at that outline: five tiles and four 10.9 um channels across, 367.2 um high
