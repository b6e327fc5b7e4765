source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_top/settings.tcl
source flow/rake_top/clock_settings.tcl

# Register insertion behind the partition's clk pin, for the top's tree to balance against: the late
# arrival of a rising edge at every register clock pin, SRAMs included, in the routed partition with
# its SPEF, one corner loaded in the session. The edge at the pin is the trunk's, clock_pin_edge.
if {[llength $::env(CORNERS)] != 1} {
  error "part_insertion: load one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set part_spef [file rootname $part_database].spef
if {![file exists $part_spef]} {
  error "part_insertion: $part_spef is missing; the insertion needs the routed partition"
}
set ::clock_tree_built 1
open_stage $part_database flow/sdc/rake_part.sdc
set_propagated_clock [all_clocks]
read_spef $part_spef
set_input_transition $clock_pin_edge [get_ports clk]

set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  error "part_insertion: no register clock pin found"
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set figures [format "%.3f %.3f %.3f" [lindex $arrivals 0] $mean [lindex $arrivals end]]
set channel [open $part_views/rake_part_insertion_$corner.txt w]
puts $channel $figures
close $channel
puts "part_insertion: $corner, [llength $arrivals] register clock pins, min mean max $figures ns"
