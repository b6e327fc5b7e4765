source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

set ::clock_tree_built 1
open_stage build/flow/rake_part/4_cts.odb flow/sdc/rake_part.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# TOP'S STRIPS
# Routing obstructions keep the partition's signals out of the strips that the top crosses on. They
# stay in the database, so every later routing step keeps to them too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_layer [[$block getTech] findLayer $top_strip_layer]
foreach strip $top_strips {
  lassign $strip bottom top
  odb::dbObstruction_create $block $strip_layer [$die xMin] [expr {round($bottom * $dbu)}] \
    [$die xMax] [expr {round($top * $dbu)}]
}
puts "global_route: [llength $top_strips] strips of $top_strip_layer kept for the top"

# ROUTE
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file build/flow/rake_part/5_1_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/rake_part/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/rake_part/5_1_congestion_timing.rpt

# ANTENNAS
repair_antennas -iterations 3
check_placement -verbose
check_antennas -report_file build/flow/rake_part/5_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
set report build/flow/rake_part/5_1_grt.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  puts $channel [format "%-5s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts $channel [format "utilisation %.3f" [utilisation]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scene slow -format full_clock_expanded >> $report
report_checks -path_delay min -scene fast -format full_clock_expanded >> $report
report_design_area

# FILL
# Placed before detailed routing, so the router sees their pins and no later fill disturbs it.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_guides build/flow/rake_part/5_1_grt.guide
write_db build/flow/rake_part/5_1_grt.odb
