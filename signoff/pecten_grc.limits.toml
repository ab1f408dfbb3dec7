kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk*"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [1.6, 15.067]
against = "pin"

[[timing.port]]
name = "adc_ovr*"
modes = ["func"]
input_ns = [1.6, 15.067]
against = "pin"

[[goal]]
figure = "bench_core_cycles_per_output"
max = 2.001

[[goal]]
figure = "die_area_um2"
max = 6700000
