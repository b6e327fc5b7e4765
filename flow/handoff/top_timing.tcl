source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_top/settings.tcl

# As for the partition, several loaded corners would give every view the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "top_timing: load one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
read_liberty -corner $corner $::env(HANDOFF_PART_VIEWS)/rake_part_$corner.lib

# CONSTRAINTS
# The clock ports' driving cell would enter every arc of the model, so those lines are dropped.
set channel [open flow/sdc/rake_top.sdc]
set constraints [read $channel]
close $channel
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
set sdc [file rootname $::env(HANDOFF_LIB)].sdc
set channel [open $sdc w]
puts -nonewline $channel $constraints
close $channel
puts "top_timing: $dropped set_driving_cell lines dropped into $sdc"

# MODEL
set ::clock_tree_built 1
open_stage $::env(HANDOFF_DB) $sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -scene $corner -library_name rake_top_$corner -cell_name rake_top $::env(HANDOFF_LIB)
