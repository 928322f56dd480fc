# Benchwork-DBF top level, 160 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# functional clocks; divided clocks and their generated copies keep the master's name as prefix
[[timing.clock]]
name = ["clk_bf*"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_half*"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["clk_qtr*"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["pclk*"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# converter interface, notch edges: launched by the converter's output register on the forwarded clk_qtr
[[timing.port]]
name = ["cnv_data*", "cnv_valid"]
modes = ["func"]
input_ns = [1.5, 10.5]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20.0

# framer interface, east edge: captured by the framer on the forwarded clk_half
[[timing.port]]
name = ["beam_data*", "beam_index*", "beam_valid"]
modes = ["func"]
output_ns = [0.0, 6.7]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 50.0

# APB3, north edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# clocks, resets, forwarded clocks and test ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and latency, from the workload run
[[goal]]
figure = "bench_beam_samples_per_kcycle"
min = 2000

[[goal]]
figure = "bench_latency_cycles"
max = 40
