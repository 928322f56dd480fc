# Benchwork-DBF partition: the specification's limits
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
period_ns = 6.666
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = ["clk_qtr*"]
modes = ["func"]
period_ns = 26.664
uncertainty_ns = [0.05, 0.80]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# outline at RTL freeze: 62% starting utilization gives 1,510.08 x 880.74 um
[[goal]]
figure = "die_area_um2"
max = 1330000
