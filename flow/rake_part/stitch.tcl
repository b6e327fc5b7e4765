source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

open_stage build/flow/rake_part/3_1_global_place.odb flow/sdc/rake_part.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Every flop runs on clk, so one clock domain serves all chains and no lockup is needed.
set flops {}
foreach inst [$block getInsts] {
  set data_pin [$inst findITerm SCD]
  if {$data_pin eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
puts "stitch: $count scan flops in $scan_chains chains"

# ORDER
# Each chain takes a horizontal band of equal flop count, walked in strips of
# scan_strip_height that alternate direction, so each link stays short.
set flops [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set strips [dict create]
  foreach flop $band {
    dict lappend strips [expr {int([lindex $flop 2] / $scan_strip_height)}] $flop
  }
  set order {}
  set westward 0
  foreach strip [lsort -integer [dict keys $strips]] {
    if {$westward} {
      lappend order {*}[lsort -real -decreasing -index 1 [dict get $strips $strip]]
    } else {
      lappend order {*}[lsort -real -index 1 [dict get $strips $strip]]
    }
    set westward [expr {!$westward}]
  }

  # A synchroniser's first stage may sit inside a chain, never at its end, where
  # its output would reach scan_out alone.
  set tail [[lindex $order end 0] getName]
  if {[string first {u_sync/stage\[0\]} $tail] >= 0} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  lappend chains $order
}

# STITCH
set report [open build/flow/rake_part/3_2_stitch.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0.0
  set previous ""
  foreach flop $order {
    lassign $flop inst x y
    set data_pin [$inst findITerm SCD]
    $data_pin disconnect
    $data_pin connect $source_net
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    }
    set output_pin [$inst findITerm Q]
    if {[$output_pin getNet] eq "NULL"} {
      $output_pin connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set source_net [$output_pin getNet]
    set previous $flop
  }

  # The RTL ties scan_out low, so the tie cell goes and the last flop drives the port through a
  # buffer of its own. A chain that ended on an output port register put both ports on one net, and
  # hold repair at the ports then built a loop through them (runs/013).
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  $port disconnect
  if {[llength [$port_net getBTerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  set out_net [odb::dbNet_create $block "scan_out_buffer_${chain}_net"]
  [$buffer findITerm X] connect $out_net
  $port connect $out_net
  puts $report [format "chain %d: %d flops, %.0f um of links, first %s, last %s" $chain [llength $order] $length \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report

# TIE CELLS
# Tie cells left without a load were the RTL's scan_out drivers.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      lappend nets $net
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}

write_db build/flow/rake_part/3_2_stitch.odb
