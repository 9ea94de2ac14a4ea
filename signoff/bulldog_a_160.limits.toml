kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
optional = true
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.port]]
name = "ddc_*"
modes = ["func"]
input_ns = [0.1, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "swp_*"
modes = ["func"]
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.1, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.1, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 512

[[goal]]
figure = "bench_readout_cycles"
max = 1100

[[goal]]
figure = "bench_frame_latency"
max = 40

[[goal]]
figure = "die_area_um2"
max = 3150000
