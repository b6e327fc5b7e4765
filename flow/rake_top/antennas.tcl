source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

set ::clock_tree_built 1
open_stage build/flow/rake_top/5_2_route.odb flow/sdc/rake_top.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]
set_thread_count $route_threads

# ANTENNAS
# Diodes need free sites, so the fill goes while they are placed and comes back before each reroute.
set route_args [list -output_drc build/flow/rake_top/5_3_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/rake_top/5_3_antennas.rpt

if {![design_is_routed]} {
  error "antennas: unrouted nets remain"
}
report_design_area

write_db build/flow/rake_top/5_3_antennas.odb
