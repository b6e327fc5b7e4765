source $::env(RAKE_ROOT)/flow/rake_top/load.tcl
source $::env(RAKE_ROOT)/flow/rake_top/diodes.tcl

# ECO ON THE PATCHED TOP
# The patch leaves a few pins that sign-off or flat timing still flags. On run 028's top: one
# antenna net that three diode rounds did not cure (repeater_864_net, Metal2 ratio 224.63 against
# 200), one pin over its load (u_port2/tfs_data[0], 302.1 fF against 300), and in flat timing
# -0.009 ns of setup (u_apb_core/link_rdata[9]) and -0.005 ns of hold (u_apb_core/link_rdata[10],
# scan input). This stage mends each such pin by a fixed rule, decided on the extracted wires
# before any change, and routes again only the nets that it touched.

set ::clock_tree_built 1
open_stage build/flow/rake_top/5_4_patch.odb flow/sdc/rake_top.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]
set_thread_count $route_threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 flow/rake_top/extract_eco.tcl >@ stdout 2>@ stderr
read_corner_spefs build/flow/rake_top/5_5_eco

# RULES
# Setup: on every path under eco_setup_margin at slow, a cell that takes over eco_slow_stage takes
# the next drive strength. Flat timing reads about 0.2 ns less than the patch's own view (record
# 028), so the margin is that of the patch's view. Hold: every endpoint under eco_hold_margin at
# fast whose setup slack exceeds eco_hold_setup gets one delay cell in front of it; flat timing
# reads the partitions' clocks, and the flow's view, with their timing views, read 0.043 ns more on
# link_rdata[10]. A path from an input port to a clk register takes the larger eco_port_hold_margin
# (pclk has no partition registers, so its ports read the same in both views): the port budgets
# are measured from the mean clock arrival over the registers, which in the flow's view counts the
# top's registers alone (run 028 at fast: 1.900 ns) and in flat timing the partitions' registers too
# (1.755 ns), so flat timing starts such a path 0.145 ns earlier and reads that much less hold
# (u_apb_core/link_rdata[10] from scan_in[4]: -0.004 ns flat after the first ECO, not under 0.06 ns
# in the flow's view). Loads: a driver over its pin's limit takes the next drive strength. Antennas: a
# gate pin that breaks the rule gets a buffer in front of it whose larger gate carries the wire
# (sg13g2_buf_8: 0.7254 um2 of gate against 0.2262 on a flop's data input).
set eco_setup_margin 0.2
set eco_slow_stage 0.4
set eco_hold_margin 0.06
set eco_port_hold_margin [expr {$eco_hold_margin + 0.15}]
set eco_hold_setup 1.0
set eco_delay_cell sg13g2_dlygate4sd3_1
set eco_antenna_buffer sg13g2_buf_8

proc next_drive {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster $stem$bigger] ne "NULL"} {
      return $stem$bigger
    }
  }
  return ""
}

proc instance_of {pin_name} {
  return [file dirname $pin_name]
}

proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Decisions
set resize [dict create]
set report build/flow/rake_top/5_5_eco_loads.rpt
report_check_types -max_capacitance -violators > $report
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[string match "*(VIOLATED)*" $line]} {
    set pin [lindex $line 0]
    set inst [instance_of $pin]
    set master [get_property [get_cells $inst] ref_name]
    set bigger [next_drive $master]
    puts "eco: load on $pin over its limit, $master -> $bigger"
    if {$bigger ne ""} {
      dict set resize $inst $bigger
    }
  }
}
close $channel

# Paths are read from the timer's reports: properties of its path objects stopped OpenROAD here
# (a segmentation fault in sta::Properties::getProperty on a path end).
set report build/flow/rake_top/5_5_eco_setup.rpt
report_checks -path_delay max -slack_max $eco_setup_margin -group_path_count 20 -endpoint_path_count 1 \
  -fields {input_pins} -digits 3 > $report
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
    puts "eco: setup path to $endpoint"
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} {
    if {$delay <= $eco_slow_stage || [regexp {sdf|dfr|dll|lgcp|slgcp} $master]} {
      continue
    }
    if {[get_property [get_pins $pin] direction] ne "output"} {
      continue
    }
    set inst [instance_of $pin]
    set bigger [next_drive $master]
    if {$bigger ne "" && ![dict exists $resize $inst]} {
      puts [format "eco:   %s %.3f ns, %s -> %s" $pin $delay $master $bigger]
      dict set resize $inst $bigger
    }
  }
}
close $channel

# The endpoints under a hold margin, as the timer's end report lists them, in the path groups named.
proc hold_endpoints {report margin groups args} {
  report_checks -path_delay min {*}$args -slack_max $margin -group_path_count 100 -endpoint_path_count 1 \
    -format end -digits 3 > $report
  set found {}
  set group ""
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^min_delay/hold group (\S+)} $line -> group]} {
      continue
    }
    if {[regexp {^(\S+)\s+\((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name master required actual slack]} {
      if {$master ni {input output} && ($groups eq "all" || $group in $groups)} {
        lappend found $name $slack
      }
    }
  }
  close $channel
  return $found
}
puts [format "eco: mean clock arrival over the top's registers at fast %.3f ns" [mean_clock_arrival clk fast]]
set delays {}
foreach {name slack} [concat [hold_endpoints build/flow/rake_top/5_5_eco_hold.rpt $eco_hold_margin all] \
    [hold_endpoints build/flow/rake_top/5_5_eco_port_hold.rpt $eco_port_hold_margin clk -from [all_inputs -no_clocks]]] {
  set setup [get_property [get_pins $name] slack_max]
  puts [format "eco: hold %.3f ns at %s, setup %.3f ns" $slack $name $setup]
  if {$setup > $eco_hold_setup && $name ni $delays} {
    lappend delays $name
  }
}

proc antenna_pins {report} {
  check_antennas -report_file $report
  set pins {}
  set channel [open $report]
  set current ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set current [string map {\\ ""} $name]
    } elseif {[string match "*(VIOLATED)*" $line] && $current ne "" && $current ni $pins} {
      lappend pins $current
    }
  }
  close $channel
  return $pins
}
set antenna_pins [antenna_pins build/flow/rake_top/5_5_antennas_before.rpt]

# Changes, inside an incremental global route: the resizer works through it on a routed database.
remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $route_congestion_iterations -allow_congestion

dict for {inst master} $resize {
  replace_cell [get_cells $inst] $master
}
set index 0
foreach name $delays {
  set pin [get_pins $name]
  insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin -location [pin_point $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
proc antenna_buffers {pins prefix} {
  global eco_antenna_buffer
  set index 0
  foreach name $pins {
    set pin [get_pins $name]
    insert_buffer -buffer_cell $eco_antenna_buffer -load_pins $pin -location [pin_point $pin] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
}
antenna_buffers $antenna_pins eco_antenna
add_band_diodes [block_edge_pins 1] eco_diode
puts "eco: [dict size $resize] cells resized, [llength $delays] delay cells, [llength $antenna_pins] antenna buffers"

# PLACEMENT
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
join_bands
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# ROUTING
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells changed, wires of [dict size $touched] nets removed"
global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file build/flow/rake_top/5_5_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc build/flow/rake_top/5_5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
# FURTHER ANTENNA ROUNDS
# Nets routed again above can break the rule afresh (run 028: three, up to a ratio of 325 on Metal4),
# so each round buffers their pins in the same way and routes the new nets, until none is left.
set eco_antenna_rounds 3
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set pins [antenna_pins build/flow/rake_top/5_5_antennas_$round.rpt]
  if {![llength $pins]} {
    break
  }
  remove_fillers
  global_route -start_incremental -congestion_iterations $route_congestion_iterations -allow_congestion
  set before_round [dict create]
  foreach inst [$block getInsts] {
    dict set before_round [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  antenna_buffers $pins eco_antenna_round${round}
  add_band_diodes [block_edge_pins 1] eco_diode_round$round
  join_bands
  detailed_placement
  set new_nets [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
    if {![dict exists $before_round [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set new_nets [$net getName] $net
        }
      }
    }
  }
  global_connect
  foreach net [dict values $new_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: antenna round $round, [llength $pins] buffers, wires of [dict size $new_nets] nets removed"
  global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file build/flow/rake_top/5_5_congestion_$round.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc build/flow/rake_top/5_5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  if {![design_is_routed]} {
    error "eco: unrouted nets remain after antenna round $round"
  }
}
if {[llength [antenna_pins build/flow/rake_top/5_5_antennas.rpt]]} {
  puts "eco: antenna violations remain after $eco_antenna_rounds rounds"
}
report_design_area

write_db build/flow/rake_top/5_5_eco.odb
