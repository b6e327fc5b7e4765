source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

set ::clock_tree_built 1
open_stage build/flow/rake_top/5_1_grt.odb flow/sdc/rake_top.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]
read_guides build/flow/rake_top/5_1_grt.guide
set_thread_count $route_threads

# ROUTE
set route_args [list \
  -output_drc build/flow/rake_top/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}
check_antennas -report_file build/flow/rake_top/5_2_antennas.rpt
report_design_area

write_db build/flow/rake_top/5_2_route.odb
