source $::env(RAKE_ROOT)/flow/rake_top/load.tcl
source flow/rake_top/clock_settings.tcl

set input [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/rake_top/3_1_global_place.odb"}]
set output [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/rake_top/3_2_stitch.odb"}]
open_stage $input flow/sdc/rake_top.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# The port behind a clock pin, followed back through clock gates and buffers.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# SCAN FLOPS
set bands {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set bands [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set domains {}
foreach inst [$block getInsts] {
  set data_pin [$inst findITerm SCD]
  if {$data_pin eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni [dict values $scan_chains]} {
    error "stitch: [$inst getName] is clocked from '$clock', which no chain takes"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set band [$group getName]
  } else {
    set band ""
    set nearest ""
    dict for {name edges} $bands {
      lassign $edges x0 y0 x1 y1
      set distance [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set band $name
      }
    }
  }
  dict lappend domains $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $band]
}

# ORDER
# Each chain runs once round the die from its scan_in pin on the south edge: east along the south
# band, north up the east band, west along the north band, south down the west band and east again
# to scan_out. Every band is walked in strips of scan_strip_width across it, alternating in
# direction, so each link stays short.
set ring {
  {south x 1 east}
  {east y 1 all}
  {north x -1 all}
  {west y -1 all}
  {south x 1 west}
}

set chains {}
dict for {chain clock} $scan_chains {
  set start [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set start_x [expr {([$start xMin] + [$start xMax]) / 2.0 / $dbu}]
  set order {}
  foreach leg $ring {
    lassign $leg band axis direction side
    set strips [dict create]
    foreach flop [dict get $domains $clock] {
      lassign $flop inst x y home
      if {$home ne $band || ($side eq "east" && $x < $start_x) || ($side eq "west" && $x >= $start_x)} {
        continue
      }
      set along [expr {$axis eq "x" ? $x : $y}]
      dict lappend strips [expr {int(floor($direction * $along / $scan_strip_width))}] $flop
    }
    set across [expr {$axis eq "x" ? 2 : 1}]
    set rising 1
    foreach strip [lsort -integer [dict keys $strips]] {
      if {$rising} {
        lappend order {*}[lsort -real -index $across [dict get $strips $strip]]
      } else {
        lappend order {*}[lsort -real -decreasing -index $across [dict get $strips $strip]]
      }
      set rising [expr {!$rising}]
    }
  }
  if {[llength $order] != [llength [dict get $domains $clock]]} {
    error "stitch: chain $chain orders [llength $order] of [llength [dict get $domains $clock]] flops on $clock"
  }

  # A synchroniser's first stage may sit inside a chain, never at its end, where its output would
  # reach scan_out alone. The last flop that is no first stage moves to the end.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {[string first {sync/stage\[0\]} [[lindex $order $last 0] getName]] < 0} {
      break
    }
  }
  if {$last < 0} {
    error "stitch: chain $chain holds only synchroniser first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  dict set chains $chain $order
}

# STITCH
set report [open [file rootname $output].rpt w]
dict for {chain order} $chains {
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

  # The RTL ties scan_out low, so the tie cell goes and the last flop drives the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  $port disconnect
  if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
  $port connect $source_net
  puts $report [format "chain %d on %s: %d flops, %.0f um of links, first %s, last %s" $chain [dict get $scan_chains $chain] \
    [llength $order] $length [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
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

write_db $output
