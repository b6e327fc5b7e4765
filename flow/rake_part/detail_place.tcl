source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

open_stage build/flow/rake_part/3_3_repair.odb flow/sdc/rake_part.sdc
set_routing_layers -signal [join $signal_layers -]

detailed_placement
optimize_mirroring
check_placement -verbose

# The RTL's clock gates are marked do not touch only now. Repair cannot buffer a net that has a
# do-not-touch load (RSZ-3006 on scan_en), and slgcp_1 has no other size to be swapped for.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# REPORTS
estimate_parasitics -placement
set report build/flow/rake_part/3_place.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  set worst [sta::worst_slack -scene $corner -max]
  set total [sta::total_negative_slack -scene $corner -max]
  puts $channel [format "%-5s setup WNS %7.3f ns TNS %9.3f ns" $corner $worst $total]
}
puts $channel [format "utilisation %.3f" [utilisation]]
close $channel
report_checks -path_delay max -scene slow -format full_clock_expanded >> $report
report_design_area

write_db build/flow/rake_part/3_place.odb
