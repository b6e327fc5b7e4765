source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

# CLOCK BALANCE AND FANOUT ON THE PATCHED WIRES
# The patch balances the registers' clocks on the ECO's extracted wires, and then routes its own
# changes, whose wires it did not see. This stage extracts the patched partition and measures the
# registers' clock arrivals at slow. Where they spread over patch_clock_spread, the late registers'
# tree buffers are made stronger, as in the patch. Only sizes change, so the timer's figures stay
# those of the routed wires, which a new buffer's net would not have; setup and hold are repaired,
# and only the nets that changed are routed again. Nets that the patch's diodes took over the fanout
# limit are split here too (FANOUT), and registers left on a slow edge get a buffer (SLOW SINKS).
# Otherwise the database passes unchanged. Run 024's patch left
# the registers spread over 0.743 ns in the partition's slow view, which the 0.7 ns allowed over all
# four partitions cannot take.

# The widest spread at slow that passes unchanged: the 0.7 ns allowed over all four partitions,
# less the top's own tree and a margin.
set patch_clock_spread 0.55

set ::clock_tree_built 1
open_stage build/flow/rake_part/5_5_patch.odb flow/sdc/rake_part.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
set block [ord::get_db_block]

set ::env(EXTRACT_SOURCE) build/flow/rake_part/5_5_patch.odb
set ::env(EXTRACT_STEM) build/flow/rake_part/5_6_clock
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 flow/rake_part/extract.tcl >@ stdout 2>@ stderr
read_corner_spefs build/flow/rake_part/5_6_clock

source flow/rake_part/clock_balance.tcl
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend registers [$inst getName]
  }
}
set report build/flow/rake_part/5_6_clock.rpt
set channel [open $report w]
lassign [register_spread $registers] earliest median latest
set line [format "patched wires: registers from %.3f to %.3f ns at slow, median %.3f, spread %.3f ns" \
  $earliest $latest $median [expr {$latest - $earliest}]]
puts $channel $line
puts "clock patch: $line"
set resize_clock [expr {$latest - $earliest > $patch_clock_spread}]
if {!$resize_clock} {
  puts $channel "within patch_clock_spread $patch_clock_spread ns: no clock buffer resized"
}

# FANOUT
# A diode is a load too, and Liberty allows each output 8. The patch's antenna rounds put diodes on
# nets that repair had left at 8 loads: in run 025 ANTENNA_184 made the scan enable net from
# fanout20240 a net of 9 loads, over sign-off's fanout limit. Each such net gets a buffer ahead of
# its loads farthest from the driver, diodes left where they are, so that both nets keep within the
# limit.
set fanout_limit 8
set fanout_buffer sg13g2_buf_4
set over_fanout {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $fanout_limit} {
    lappend over_fanout $net
  }
}
puts $channel "[llength $over_fanout] nets over $fanout_limit loads: [lmap net $over_fanout {$net getName}]"

# SLOW SINKS
# The patch feeds a late register from higher up its tree through a buffer beside that net's driver,
# so the register can end up on a long wire again. Run 026's partition sign-off failed clocks on six
# such registers (u_dsp/u_samp/write_count, u_dsp/u_chest/s4_tfci and others, up to 225 ps at
# typical against 150 ps), which the ECO had given sink buffers before the patch pulled them. Each
# register whose edge on the patched wires is over eco_clock_sink_slew at slow gets its own buffer
# beside it again. These registers sat near the median, so the buffer's delay stays inside the spread.
set slow_sinks {}
foreach name $registers {
  set pin [get_pins $name/CLK]
  if {[get_property $pin slew_max] > $eco_clock_sink_slew} {
    lappend slow_sinks [list $name [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
}
puts $channel "[llength $slow_sinks] register clock pins over $eco_clock_sink_slew ns at slow"
if {!$resize_clock && ![llength $over_fanout] && ![llength $slow_sinks]} {
  puts $channel "no change"
  close $channel
  write_db build/flow/rake_part/5_6_clock.odb
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates

if {$resize_clock} {
  size_late_paths $registers $patch_clock_late $eco_clock_buffer
  lassign [register_spread $registers] earliest median latest
  set line [format "late paths' buffers resized: registers from %.3f to %.3f ns, median %.3f, spread %.3f ns" \
    $earliest $latest $median [expr {$latest - $earliest}]]
  puts $channel $line
  puts "clock patch: $line"
}
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net $over_fanout {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock patch: [$net getName] has [llength [$net getITerms]] pins and no driver"
  }
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr count
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_antennanp]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
  }
  # The far loads that bring the net down to half the limit, the new buffer counted.
  set moved [expr {$count + 1 - $fanout_limit / 2}]
  if {$moved > $fanout_limit} {
    error "clock patch: [$net getName] has $count loads, too many for one buffer"
  }
  set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {$moved - 1}]]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    lassign $load iterm distance x y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name "clock_patch_fanout_$split"
  insert_buffer -buffer_cell $fanout_buffer -load_pins $pins -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
  puts $channel "[$net getName]: $count loads, [llength $far] behind a new $fanout_buffer"
  incr split
}

# The new buffer's input net is the long wire, and the timer has no extracted wire for it in this
# session: after routing, write_count[2] of u_dsp/u_samp took its clock 0.11 ns later than the hold
# repair had seen (run 026, -0.056 ns at fast on its scan input). Its registers are repaired with
# clock_patch_sink_hold of hold uncertainty, the SDC's 0.05 ns and 0.2 ns for that wire.
set clock_patch_sink_hold 0.25
set sink_buffers 0
set sink_pins {}
foreach sink $slow_sinks {
  lassign $sink name slew arrival
  set iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
  lassign [$iterm getAvgXY] found x y
  set buffer "clock_patch_sink_$sink_buffers"
  insert_buffer -buffer_cell $eco_clock_sink_buffer -load_pins [get_pins $name/CLK] -buffer_name $buffer \
    -net_name ${buffer}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  [$iterm getNet] setSigType CLOCK
  puts $channel [format "%s/CLK: edge %.3f ns, clock %.3f ns, behind a new %s" $name $slew $arrival $eco_clock_sink_buffer]
  lappend sink_pins [get_pins $name/CLK]
  incr sink_buffers
}
if {[llength $sink_pins]} {
  set_clock_uncertainty -hold $clock_patch_sink_hold $sink_pins
}

repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
add_pin_diodes [concat [block_edge_pins 0] [input_port_pins]] clock_patch_diode

# PLACEMENT AND ROUTING
# As in the patch: only added and resized cells move, and only their nets are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts $channel "[llength $changed] cells added or resized"
close $channel
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set_dont_touch $clock_gates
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
puts "clock patch: wires of [dict size $touched] nets removed"
global_route -end_incremental -congestion_report_file build/flow/rake_part/5_6_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc build/flow/rake_part/5_6_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/rake_part/5_6_antennas.rpt
if {![design_is_routed]} {
  error "clock patch: unrouted nets remain"
}
write_db build/flow/rake_part/5_6_clock.odb
