source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_top/settings.tcl

# With several corners loaded, every view takes the slow corner's clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "part_timing: load one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set ::env(SIGNOFF_MODE) view

# The model would count the clock port's driving cell into every arc, so that line is dropped.
set channel [open flow/sdc/rake_part.sdc]
set constraints [read $channel]
close $channel
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
set sdc $part_views/rake_part_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel $constraints
close $channel
puts "part_timing: $dropped set_driving_cell lines dropped into $sdc"

# A routed partition is timed with its tree and extracted wires, a placed one with estimates. The
# slow and fast views take the wires at sign-off's capacitance for their corner, the typical one
# the nominal extraction.
set part_spef [file rootname $part_database]_$corner.spef
if {![file exists $part_spef]} {
  set part_spef [file rootname $part_database].spef
}
if {[file exists $part_spef]} {
  set ::clock_tree_built 1
}
open_stage $part_database $sdc
if {[file exists $part_spef]} {
  set_propagated_clock [all_clocks]
  read_spef $part_spef
} else {
  estimate_parasitics -placement
}
write_timing_model -scene $corner -library_name rake_part_$corner -cell_name rake_part $part_views/rake_part_$corner.lib
