source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

open_stage build/flow/rake_part/3_place.odb flow/sdc/rake_part.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# TREE
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take at most 8 sinks.
# The tree builder must reconnect the clock gates' inputs, so they are free while it runs.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets
set_dont_touch $clock_gates

# FANOUT
# On a small gated net the builder joins its clusters straight to the root, past the fanout limit.
# Each such net gets a level of buffers over all its loads, eight at most each, so its sinks stay balanced.
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster $clock_split_buffer]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $clock_fanout} {
    continue
  }
  puts "cts: [$net getName] drives [llength $loads] clock pins"
  set groups [expr {([llength $loads] + $clock_fanout - 1) / $clock_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name "clksplit_${split}_$first"
    set buffer [odb::dbInst_create $block $split_master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  incr split
}
puts "cts: $split clock nets split"
set_propagated_clock [all_clocks]

# Port budgets follow the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc flow/sdc/rake_part.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone" -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report build/flow/rake_part/4_cts.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  puts $channel [format "%-5s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts $channel [format "utilisation %.3f" [utilisation]]
close $channel
report_clock_skew >> $report

report_checks -path_delay max -scene slow -format full_clock_expanded >> $report
report_checks -path_delay min -scene fast -format full_clock_expanded >> $report
report_design_area

write_db build/flow/rake_part/4_cts.odb
