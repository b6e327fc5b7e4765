source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

set ::clock_tree_built 1
open_stage build/flow/rake_top/4_cts.odb flow/sdc/rake_top.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]

# PARTITION ANTENNAS
# The partitions' abstract carries no antenna values, so a wire across their edge can break the
# rule while check_antennas passes. A diode goes beside each partition input and beside each top
# gate that a partition drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "partition_antenna_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach {name place} $partition_places {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "global_route: $diodes antenna diodes at the partitions"
join_bands
global_connect
detailed_placement

# ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow that stays after the congestion iterations is reported and left to detailed routing.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file build/flow/rake_top/5_1_congestion.rpt -verbose

# REPAIR
# Repair after global routing needs an incremental reroute. Over partitions with no horizontal track
# that reroute ran for more than 15 minutes without ending (runs/008), so route_repair can skip it
# and keep the repairs of the clock tree stage.
if {$route_repair} {
  estimate_parasitics -global_routing
  repair_design
  join_bands
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file build/flow/rake_top/5_1_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  repair_design
  join_bands
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file build/flow/rake_top/5_1_congestion_timing.rpt
}

# ANTENNAS
if {$route_repair} {
  repair_antennas -iterations 3
  check_placement -verbose
}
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
