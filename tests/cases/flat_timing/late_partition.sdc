# fails: skew
# Partition 2 sees its clock late. The pin latencies act on ideal clocks, and the tripled cell
# delays of its own tree on propagated ones.
set part_cells [get_cells u_part2/*]
set_timing_derate -clock -cell_delay -early 3.0 $part_cells
set_timing_derate -clock -cell_delay -late 3.0 $part_cells
foreach pin [all_registers -clock_pins] {
  if {[string match u_part2/* [get_full_name $pin]]} {
    set_clock_latency 1.0 $pin
  }
}
