kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.016
uncertainty_ns = [0.05, 0.30]

# Outline fixed at RTL freeze: 1,650 x 1,542.24 um, 53% starting utilisation
[[goal]]
figure = "die_area_um2"
min = 2544000
max = 2545500
