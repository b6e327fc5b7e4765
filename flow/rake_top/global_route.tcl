source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

set ::clock_tree_built 1
open_stage build/flow/rake_top/5_0_repair.odb flow/sdc/rake_top.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]

# ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow that stays after the congestion iterations is reported and left to detailed routing.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file build/flow/rake_top/5_1_congestion.rpt -verbose

# ANTENNAS
check_antennas -report_file build/flow/rake_top/5_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
set report build/flow/rake_top/5_1_grt.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  puts $channel [format "%-5s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts $channel [band_utilisation]
set crossing [crossings_in_guides]
puts $channel "upright crossings: [llength $crossing] nets on TopMetal1 over a partition outside the strips [lrange $crossing 0 9]"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scene slow -format full_clock_expanded >> $report
report_checks -path_delay min -scene fast -format full_clock_expanded >> $report
report_design_area

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_guides build/flow/rake_top/5_1_grt.guide
write_db build/flow/rake_top/5_1_grt.odb
