source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

set ::clock_tree_built 1
open_stage build/flow/rake_part/5_3_antennas.odb flow/sdc/rake_part.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted as in the final stage, each corner at sign-off's capacitance. The
# timer takes extracted values only through a SPEF.
proc extract_corners {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_corner_spefs build/flow/rake_part/5_4_eco
  read_corner_spefs build/flow/rake_part/5_4_eco
}
extract_corners

remove_fillers

# PORTS
# Sign-off asks for a buffer between each switching port and the logic behind it. Buffering cannot
# reach a do-not-touch load (RSZ-3006), so the clock gates are free while it runs.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
buffer_ports -inputs -outputs -buffer_cell $eco_port_buffer

# CLOCK BALANCE
# The tree builder balances the branches behind clock gates against the free ones only coarsely: at
# the clock stage the registers behind some gates arrived 0.2 ns before the rest (runs/010), which
# alone spread the partition's insertion over the skew target. Each register's clock is traced back
# through the tree's buffers to the first other cell, a clock gate or the clk port. A gate whose
# registers arrive on average more than eco_clock_early before the median of all registers gets
# buffers ahead of its clock pin, one at a time, until it is within half of that.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc clock_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "eco: no database pin for [get_full_name $pin]"
    }
    set source [clock_source $iterm]
    set key [expr {$source eq "" ? "" : [$source getName]}]
    dict lappend groups $key [get_property $pin arrival_max_rise]
  }
  return $groups
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set groups [clock_groups]
set all [lsort -real [concat {*}[dict values $groups]]]
set median [lindex $all [expr {[llength $all] / 2}]]
puts [format "eco: %d register clock pins from %.3f to %.3f ns, median %.3f" [llength $all] [lindex $all 0] [lindex $all end] $median]
set delay_master [[ord::get_db] findMaster $eco_clock_delay_buffer]
set delayed 0
foreach key [dict keys $groups] {
  if {$key eq ""} {
    continue
  }
  set gate [$block findInst $key]
  set clock_pin [$gate findITerm CLK]
  for {set added 0} {$added < $eco_clock_delay_limit} {incr added} {
    set arrivals [dict get [clock_groups] $key]
    set early [expr {$median - [mean $arrivals]}]
    if {($added == 0 && $early < $eco_clock_early) || ($added > 0 && $early < $eco_clock_early / 2.0)} {
      break
    }
    lassign [$clock_pin getAvgXY] found x y
    set name "eco_clock_delay_$delayed"
    insert_buffer -buffer_cell $eco_clock_delay_buffer -load_pins [get_pins [$clock_pin getName]] \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name $name -net_name ${name}_net
    [$clock_pin getNet] setSigType CLOCK
    incr delayed
    puts [format "eco: %s, %d registers %.3f ns early, buffer %d ahead of its clock pin" $key [llength $arrivals] $early [expr {$added + 1}]]
  }
}
set all [lsort -real [concat {*}[dict values [clock_groups]]]]
puts [format "eco: %d clock delay buffers; registers now from %.3f to %.3f ns" $delayed [lindex $all 0] [lindex $all end]]

# ELECTRICAL AND TIMING
# The SRAMs' read data pins allow 64 fF in the kit's Liberty, and their inputs a 0.595 ns edge. Both
# limits stand on the buses there, where the timer does not take them, so the read data pins get
# their limit here and the inputs are mended after the hold repair below. Slow edges are limited well
# below Liberty's 2.5 ns, since a weak gate on a long wire both nears that limit and costs a
# nanosecond, which repair_timing does not see on a clock gate's enable.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set sram_outputs 0
foreach inst $srams {
  foreach pin [get_pins -filter "direction == output" [$inst getName]/*] {
    set_max_capacitance $eco_macro_pin_capacitance $pin
    incr sram_outputs
  }
}
puts "eco: $sram_outputs SRAM outputs limited to $eco_macro_pin_capacitance pF"
set_max_transition $eco_max_slew [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -setup_margin $setup_margin

# CLOCK EDGES
# A leaf buffer that drives a long net leaves its sinks' edges over sign-off's 150 ps at the typical
# corner. Edges are read at the slow corner on the late wires, where they are about 1.4 times the
# typical ones, and the whole partition is routed again below, so the bound keeps a margin: the
# driver of each clock net with a sink edge over eco_clock_slew, or with more than eco_clock_load
# fF, goes up to the strongest buffer. Where the driver is the strongest buffer already, the loads
# farther from it than the median go to a copy of it at their centre, fed from the same net, so that
# both halves keep the tree's depth (runs/010: a flop on a 320 um branch net saw 219 ps). Drivers
# other than buffers are counted and left.
proc clone_clock_driver {net driver name} {
  set block [ord::get_db_block]
  lassign [[$driver findITerm X] getAvgXY] found dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
  }
  set far [lrange [lsort -real -index 1 $loads] [expr {[llength $loads] / 2}] end]
  if {[llength $far] < 2} {
    return 0
  }
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load iterm distance x y
    $iterm disconnect
    $iterm connect $branch
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm X] connect $branch
  return 1
}
proc clock_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [$iterm getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set strongest [[ord::get_db] findMaster $eco_clock_buffer]
set resized 0
set cloned 0
set left {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[$net getTotalCapacitance] < $eco_clock_load && [clock_sink_slew $net] < $eco_clock_slew} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend left [$net getName]
    } elseif {[$inst getMaster] ne $strongest} {
      $inst swapMaster $strongest
      incr resized
    } elseif {[clone_clock_driver $net $inst eco_clock_clone_$cloned]} {
      incr cloned
    }
  }
}
puts "eco: $resized clock buffers resized to $eco_clock_buffer, $cloned copied; nets with other drivers left: [llength $left] $left"

# A register far out on a branch net still sees a slow edge after that (runs/010: 272 ps at typical
# on u_dsp/u_chest/s4_odd, 329 um from its driver). Each register clock pin whose edge stays over
# eco_clock_sink_slew gets a buffer of its own beside it.
set sink_buffers 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] < $eco_clock_sink_slew} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set name "eco_clock_sink_$sink_buffers"
  insert_buffer -buffer_cell $eco_clock_sink_buffer -load_pins $pin \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name $name -net_name ${name}_net
  [$iterm getNet] setSigType CLOCK
  incr sink_buffers
}
puts "eco: $sink_buffers register clock pins buffered for their $eco_clock_sink_slew ns edge"

# PORT REGISTER CLOCKS
# Sign-off holds the registers on port paths within 0.5 ns of their mean clock arrival at every
# corner (runs/013: tfs_valid's register 0.518 ns after the mean, on the register tree's latest
# leaf). A port register here is one that a signal port reaches through logic, clock gates and
# SRAMs aside (251 on run 013's partition, against sign-off's 253). The late ones of one leaf net
# move together to a buffer of their own, fed from the lowest net above that leaf, through buffers
# only, with room for one more load and early enough that a buffer's delay (eco_port_buffer_delay)
# still leaves them within half of eco_port_late after the mean. An early one gets delay buffers
# ahead of its clock pin, eco_clock_delay_limit at most, until it is within eco_port_late of the
# mean. On run 013's routed partition this took tfs_valid's and sym_valid's registers from 0.45
# ns after the mean to 0.16 ns (flow timer, slow corner).
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"}]
}
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$bterm getName] in {rst_n test_mode scan_en}} {
      continue
    }
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set input [$iterm isInputSignal]
          if {[$bterm getIoType] eq "INPUT" && !$input || [$bterm getIoType] eq "OUTPUT" && $input} {
            continue
          }
          if {[is_register $inst]} {
            dict set found [$inst getName] 1
          } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            foreach other [$inst getITerms] {
              if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" && [$other isInputSignal] != $input} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $found]
}
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
proc port_arrivals {registers} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach name $registers {
    dict set arrivals $name [clock_arrival [$block findInst $name]]
  }
  return $arrivals
}
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc balance_port_clocks {} {
  global eco_port_late eco_port_buffer_delay eco_clock_delay_buffer eco_clock_delay_limit clock_fanout clock_split_buffer
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set registers [port_registers]
  set arrivals [port_arrivals $registers]
  set mean [mean [dict values $arrivals]]
  puts [format "eco: %d port registers, clock from %.3f to %.3f ns, mean %.3f" [llength $registers] \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $mean]
  # Late registers, grouped by their leaf net.
  set late [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival > $mean + $eco_port_late} {
      dict lappend late [[[$block findInst $name] findITerm CLK] getNet] $name
    }
  }
  set split_master [[ord::get_db] findMaster $clock_split_buffer]
  set lifted 0
  dict for {leaf names} $late {
    set worst 0.0
    set sum_x 0
    set sum_y 0
    foreach name $names {
      set worst [expr {max($worst, [dict get $arrivals $name])}]
      lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    # Up through buffers until the net's arrival leaves room for a buffer's delay.
    set net $leaf
    set source "NULL"
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set up [[[$driver getInst] findITerm A] getNet]
      set reach [expr {[get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise] + $eco_port_buffer_delay}]
      set net $up
      if {[net_loads $net] < $clock_fanout && $reach < $mean + $eco_port_late / 2.0} {
        set source $net
        break
      }
    }
    if {$source eq "NULL"} {
      puts "eco: no net above [$leaf getName] serves its late port registers $names"
      continue
    }
    set name "eco_port_clock_$lifted"
    set buffer [odb::dbInst_create $block $split_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach register $names {
      set iterm [[$block findInst $register] findITerm CLK]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $branch
    incr lifted
    puts [format "eco: %s from %s, %d late port registers %s up to %.3f ns" $name [$source getName] [llength $names] $names $worst]
  }
  # Early registers.
  set delayed 0
  dict for {name arrival} $arrivals {
    set inst [$block findInst $name]
    for {set added 0} {$added < $eco_clock_delay_limit && [clock_arrival $inst] < $mean - $eco_port_late} {incr added} {
      set iterm [$inst findITerm CLK]
      lassign [$iterm getAvgXY] found x y
      set buffer "eco_port_delay_$delayed"
      insert_buffer -buffer_cell $eco_clock_delay_buffer -load_pins [get_pins [$iterm getName]] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $buffer -net_name ${buffer}_net
      [$iterm getNet] setSigType CLOCK
      incr delayed
    }
  }
  set arrivals [port_arrivals $registers]
  puts [format "eco: %d port clock buffers, %d delay buffers; port registers now from %.3f to %.3f ns, mean %.3f" $lifted $delayed \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [mean [dict values $arrivals]]]
}
balance_port_clocks

# HOLD
# The whole partition is routed again after this repair, which moved one fast-corner hold path by
# 63 ps (runs/010), so the ECO repairs hold with a wider margin than the earlier stages.
extract_corners
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations

# SRAM INPUT EDGES
# A hold buffer or a weak driver on a long wire can leave an SRAM input's edge over its limit. Each
# such pin gets a buffer of its own just outside the macro's halo.
set sram_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst $srams {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK* [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    if {[get_property $pin slew_max] < $eco_sram_input_slew} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - round(($macro_halo_y + 2.0) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(($macro_halo_y + 2.0) * $dbu)}]
    }
    set name "eco_sram_in_$sram_buffers"
    insert_buffer -buffer_cell $eco_sram_input_buffer -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    incr sram_buffers
  }
}
puts "eco: $sram_buffers SRAM inputs buffered for their $eco_sram_input_slew ns edge"

# SRAM OUTPUTS
# The full reroute below lengthened some read data nets past the 64 fF that the first ECOs had
# repaired them to (runs/010: the sample buffer's B_DOUT at up to 80 fF). A read data pin whose loads
# spread over more than eco_sram_output_span um gets a buffer just outside the macro's halo, so that
# the pin drives only that short wire.
set output_buffers 0
foreach inst $srams {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set span 0
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found ox oy
      set span [expr {max($span, abs($ox - $x) + abs($oy - $y))}]
    }
    if {$span < $eco_sram_output_span * $dbu} {
      continue
    }
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - round(($macro_halo_y + 2.0) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(($macro_halo_y + 2.0) * $dbu)}]
    }
    set name "eco_sram_out_$output_buffers"
    insert_buffer -buffer_cell $eco_sram_output_buffer -net [get_nets -of_objects [get_pins [$iterm getName]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    incr output_buffers
  }
}
puts "eco: $output_buffers SRAM outputs buffered, their loads spread over $eco_sram_output_span um"

# DIODES
add_pin_diodes [concat [block_edge_pins 0] [input_port_pins]] eco_diode
set_dont_touch $clock_gates
detailed_placement

# REROUTE
# Rerouting only the touched nets left wires whose ends no longer met their pins (DRT-1010), so every
# signal wire goes and the partition is routed again from a new global route.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires of $removed nets removed"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file build/flow/rake_part/5_4_congestion.rpt

# ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc build/flow/rake_part/5_4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/rake_part/5_4_antennas.rpt
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

write_db build/flow/rake_part/5_4_eco.odb
