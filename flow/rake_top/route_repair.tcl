source $::env(RAKE_ROOT)/flow/rake_top/load.tcl
source $::env(RAKE_ROOT)/flow/rake_top/diodes.tcl

set ::clock_tree_built 1
open_stage build/flow/rake_top/4_cts.odb flow/sdc/rake_top.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]

# PARTITION ANTENNAS
# The partitions' abstract carries no antenna values, so a wire across their edge can break the
# rule while check_antennas passes. A diode goes beside each partition input and beside each top
# gate that a partition drives, and again after repair for the pins that its buffers moved.
add_band_diodes [block_edge_pins 1] partition_antenna
join_bands
detour_crossings $repeater_buffer
global_connect
detailed_placement

# ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file build/flow/rake_top/5_0_congestion.rpt

# REPAIR
# The incremental reroute after repair did not end within an hour over the partitions (runs/011),
# so repair works on this session's routes and the next stage routes the repaired database afresh.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
join_bands
# Repair's buffers can make new crossings (runs/016: cfg_addr[1] to a buffer in the channel). Their
# detours are repaired by sizing only, which makes no new buffer.
if {[detour_crossings $repeater_buffer]} {
  estimate_parasitics -placement
  repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -setup_margin $setup_margin
}
if {[add_band_diodes [block_edge_pins 1] repair_antenna]} {
  join_bands
}
detailed_placement
buffer_bare_ports $port_buffer
check_placement -verbose
global_connect
report_design_area

write_db build/flow/rake_top/5_0_repair.odb
