source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

# PATCH ON THE ROUTED PARTITION
# The ECO routes the whole partition again after its repairs, and the new wires leave a few pins
# over their limits that the repairs had met (runs/010: two SRAM data inputs over 0.595 ns and one
# hold buffer over 300 fF). This stage mends only those: it repairs on the routed wires, moves no
# cell that it did not add or resize, and routes again only the nets that it touched.

set ::clock_tree_built 1
open_stage build/flow/rake_part/5_4_eco.odb flow/sdc/rake_part.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The routed wires at sign-off's corners, as in the ECO, extracted in a session of their own.
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 flow/rake_part/extract.tcl >@ stdout 2>@ stderr
read_corner_spefs build/flow/rake_part/5_5_patch

# What stands before the patch, to find what it adds or resizes.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# Buffering cannot reach a do-not-touch load (RSZ-3006), so the clock gates are free while it runs.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates

# ELECTRICAL
# The same limits as the ECO's: every SRAM output at the kit's 64 fF less a margin, slow edges at
# eco_max_slew, then every SRAM input whose edge exceeds eco_sram_input_slew gets a buffer of its own
# beside the macro.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    foreach pin [get_pins -filter "direction == output" [$inst getName]/*] {
      set_max_capacitance $eco_macro_pin_capacitance $pin
    }
  }
}
set_max_transition $eco_max_slew [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# CLOCK BALANCE
# The ECO balances the tree before its full reroute, and the routed wires move it again: run 015's
# port gate, delayed by two buffers for being 0.19 ns early, came out 0.41 ns late, and the
# partition's registers spread over 0.72 ns against the 0.7 ns allowed over all four partitions.
# The ECO's delay buffers that leave their gate late go again, the buffers up the late registers'
# trees are made stronger where that brings them earlier, and the earliest leaf nets get a buffer
# ahead of their loads.
source flow/rake_part/clock_balance.tcl
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend registers [$inst getName]
  }
}
set clock_nets [remove_late_delays $registers $patch_clock_late]
size_late_paths $registers $patch_clock_late $eco_clock_buffer
lappend clock_nets {*}[delay_early_leaves $registers $patch_clock_early $eco_clock_delay_buffer]
# LATE AND SLOW CLOCK SINKS
# The ECO buffers slow register clock pins before its full reroute, and the routed wires slow others
# again: in run 017 u_dsp/u_samp/write_count[7], 272 um from the ECO's copied driver, had 264 ps at
# slow and 214.71 ps at typical against sign-off's 150 ps. A buffer beside such a register on the
# same leaf made it late, so each register clock pin whose edge is over eco_clock_sink_slew on the
# extracted wires, and each register over patch_clock_late after the median, gets a buffer of its
# group fed from earlier up its tree.
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] >= $eco_clock_sink_slew} {
    # The database's name, as the registers' list has it, brackets escaped.
    lappend slow_sinks [[[sta::sta_to_db_pin $pin] getInst] getName]
  }
}
lassign [pull_sinks $registers $slow_sinks $patch_clock_late $clock_split_buffer $patch_pull_delay $clock_fanout $patch_pull_span] pulled_nets sink_pins
lappend clock_nets {*}$pulled_nets
puts "patch: [llength $sink_pins] register clock pins fed from earlier nets, [llength $slow_sinks] with an edge over $eco_clock_sink_slew ns"
# The sink buffers' nets have no extracted wires in this session, and after routing the buffer
# delayed its register's clock by up to 0.074 ns more than the hold repair below had seen (run 017:
# act_user[0] of finger 2 at -0.024 ns). Their registers are repaired with patch_sink_hold more
# hold uncertainty than the SDC's.
if {[llength $sink_pins]} {
  set_clock_uncertainty -hold $patch_sink_hold $sink_pins
}

# SETUP AND HOLD
# The full reroute of the ECO moves port paths by a tenth of a nanosecond either way, so both are
# repaired again here on the final wires.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Hold repair adds weak delay cells, and one that drives the long part of a port wire left 15 pins
# over the slew limit and 14 over 300 fF at sign-off (runs/015, up to 464 fF). Their nets are
# repaired again, and hold after that.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

set sram_buffers 0
foreach inst $srams {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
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
    set name "patch_sram_in_$sram_buffers"
    insert_buffer -buffer_cell $eco_sram_input_buffer -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    incr sram_buffers
  }
}
puts "patch: $sram_buffers SRAM inputs buffered for their $eco_sram_input_slew ns edge"
add_pin_diodes [concat [block_edge_pins 0] [input_port_pins]] patch_diode

# PLACEMENT
# Only the added and resized cells may move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "patch: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set_dont_touch $clock_gates

# ROUTING
# Every net on a changed cell loses its wires and is routed again; the rest keep theirs.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: wires of [dict size $touched] nets removed"
global_route -end_incremental -congestion_report_file build/flow/rake_part/5_5_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc build/flow/rake_part/5_5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/rake_part/5_5_antennas.rpt
if {![design_is_routed]} {
  error "patch: unrouted nets remain"
}

write_db build/flow/rake_part/5_5_patch.odb
