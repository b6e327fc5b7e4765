# The partition's abstract and timing models come from the flow's own scripts, which write into the
# views folder that settings.tcl names. A write trace holds part_views on the hand-off's folder, so
# that both sets are made alike and the flow's views stay untouched.
trace add variable ::part_views write {apply {{args} {set ::part_views $::env(HANDOFF_VIEWS)}}}

# Should the flow's scripts come to take their folder from elsewhere, the writers refuse to run.
foreach command {write_abstract_lef write_timing_model} {
  trace add execution $command enter {apply {{call operation} {
    if {[string first $::env(HANDOFF_VIEWS)/ [lindex $call end]] != 0} {
      error "part_views: [lindex $call 0] would write [lindex $call end], outside $::env(HANDOFF_VIEWS)"
    }
  }}}
}

source $::env(RAKE_ROOT)/flow/rake_top/part_$::env(HANDOFF_VIEW).tcl
