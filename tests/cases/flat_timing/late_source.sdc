# fails: insertion
# clk reaches the die 6 ns late, which no tree can hide.
set_clock_latency -source 6.0 [get_clocks clk]
