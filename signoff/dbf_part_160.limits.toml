# Benchwork-DBF partition, 160 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_bf*"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_qtr*"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# outline at RTL freeze: 62% starting utilization gives 1,510.08 x 880.74 um
[[goal]]
figure = "die_area_um2"
max = 1330000
