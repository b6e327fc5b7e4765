source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

open_stage build/flow/rake_top/3_2_stitch.odb flow/sdc/rake_top.sdc
set_routing_layers -signal [join $signal_layers -]

# PORT BUFFERS
# Every switching port meets a buffer at its pin. pclk gets its buffer with its tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# CROSSINGS
steer_crossing_nets $steer_buffer
global_connect
estimate_parasitics -placement

# ELECTRICAL
repair_design
join_bands
detailed_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone" -repair_tns 100
join_bands
detailed_placement

# Moving the last buffers off the partitions stretches their wires, so a final pass sizes only and
# adds no cell that could land there again.
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap" -repair_tns 100

buffer_bare_ports $port_buffer
puts [band_utilisation]
write_db build/flow/rake_top/3_3_repair.odb
