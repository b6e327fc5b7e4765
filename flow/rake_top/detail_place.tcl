source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

open_stage build/flow/rake_top/3_3_repair.odb flow/sdc/rake_top.sdc
set_routing_layers -signal [join $signal_layers -]

detailed_placement
optimize_mirroring
check_placement -verbose

# The RTL's clock gates are marked do not touch only now, as in the partition, because repair
# cannot buffer a net that has a do-not-touch load.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file build/flow/rake_top/3_place_$net.rpt
}

# REPORTS
estimate_parasitics -placement
set report build/flow/rake_top/3_place.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  set worst [sta::worst_slack -scene $corner -max]
  set total [sta::total_negative_slack -scene $corner -max]
  puts $channel [format "%-5s setup WNS %7.3f ns TNS %9.3f ns" $corner $worst $total]
}

# The count comes from the listing, since sta's own fanout count crashes here.
set electrical build/flow/rake_top/3_place_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
set listing [open $electrical]
set counts {}
set check ""
while {[gets $listing line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    set check $kind
  } elseif {[string match "*VIOLATED*" $line]} {
    dict incr counts $check
  }
}
close $listing
foreach check {slew capacitance fanout} {
  puts $channel [format "max %-11s violations %5d" $check [expr {[dict exists $counts $check] ? [dict get $counts $check] : 0}]]
}
puts $channel [band_utilisation]
close $channel
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scene $corner -group_path_count 20 -format end >> $report
  report_checks -path_delay max -scene $corner -format full_clock_expanded -fields {cap slew fanout} >> $report
}
report_design_area

# PICTURE
# Display settings take effect only inside the GUI, so the picture is drawn there. Each band's
# cells get their own highlight colour.
set ::env(QT_QPA_PLATFORM) offscreen
set picture {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set colour 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach inst [[[ord::get_db_block] findGroup [$region getName]] getInsts] {
      gui::highlight_inst [$inst getName] $colour
    }
    incr colour
  }
  save_image -resolution 4 build/flow/rake_top/3_place.png
}
gui::show $picture false

write_db build/flow/rake_top/3_place.odb
