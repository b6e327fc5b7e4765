kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.016
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["samp_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["tpc_*", "tfci_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_sample_interval_cycles"
max = 13

[[goal]]
figure = "bench_tpc_latency_cycles"
max = 13

# Outline fixed at RTL freeze: 3,763.36 x 3,449.46 um (aspect 1.09)
[[goal]]
figure = "die_area_um2"
min = 12981000
max = 12982000
