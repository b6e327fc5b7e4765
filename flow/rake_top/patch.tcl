source $::env(RAKE_ROOT)/flow/rake_top/load.tcl
source $::env(RAKE_ROOT)/flow/rake_top/diodes.tcl

# PATCH ON THE ROUTED TOP
# Detailed routing leaves a few shorts on TopMetal1 over the partitions, antenna violations, and
# pins that the extracted wires push over their limits. This stage mends them on the routed
# database: it moves no cell that it did not add or resize, and routes again only the nets that it
# touched and the nets in a short.

set ::clock_tree_built 1
open_stage build/flow/rake_top/5_3_antennas.odb flow/sdc/rake_top.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]
set_thread_count $route_threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 flow/rake_top/extract.tcl >@ stdout 2>@ stderr

# PARASITICS
# The extracted wires time every net. A net that the repairs below change loses them, and the
# resizer, which has no estimate here, takes it as bare pins (EST-0027): in run 026 it upsized two
# cells on u_tpc's target lookup against a wireless load and reported +0.002 ns, where the routed
# wires then gave -0.056 ns. An estimate from placement ahead of the SPEF, tried on run 026's and
# run 028's tops, did not change how the repairs below fared inside the incremental global route,
# and is not used; the margin below covers this view as well.
read_corner_spefs build/flow/rake_top/5_4_patch

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $route_congestion_iterations -allow_congestion
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates

# PORT HOLD
# Port budgets count from the register clock pin nearest the mean arrival (at_mean_arrival). Here
# the partitions are macros, and that pin is one of the top's registers; with the partitions flat
# it is one of theirs, and at the fast corner the top's registers, behind longer wires, arrive later
# against it than against each other. Flat timing found samp_data[1:0] to u_samp/input_data 0.034
# ns short of hold at fast, where this stage had left +0.013 ns (runs/018). The registers that
# capture from the clk domain's data and scan inputs get patch_port_hold of hold uncertainty.
# The registers are found through at most patch_port_depth cells from each port.
set port_clock_names {}
set front {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" &&
      [$bterm getName] ni {clk pclk rst_n presetn scan_en test_mode}} {
    lappend front [$bterm getNet]
  }
}
for {set depth 0} {$depth < $patch_port_depth && [llength $front]} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$iterm getMTerm] ne [$clock getMTerm]} {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
          lappend port_clock_names [$clock getName]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front [lsort -unique $next]
}
set port_clock_pins {}
foreach name [lsort -unique $port_clock_names] {
  lappend port_clock_pins [get_pins $name]
}
if {[llength $port_clock_pins]} {
  set_clock_uncertainty -hold $patch_port_hold $port_clock_pins
}
puts "patch: [llength $port_clock_pins] registers behind input ports get $patch_port_hold ns of hold uncertainty"

# ELECTRICAL, SETUP AND HOLD
repair_design
# The routing below moves more than the repairs: it routes again every net of a changed cell, and
# the 186 nets that get antenna diodes, and their neighbours' coupling changes with them. In a test
# of this stage on run 026's routed top, u_tfci/u_queue/entry[0][2] had +0.172 ns on the extracted
# wires before it and -0.015 ns after it: the wire of u_tfci/_0536_ gained 8 fF from neighbours
# routed again (+0.12 ns on its nand4_1), and two nets beside the clock trunk, routed again for their
# diodes, moved away (-0.10 ns on both clock edges). Setup is therefore repaired here to
# patch_setup_margin, which covers that change and the bare-pin view of the changed nets above.
set patch_setup_margin 0.2
repair_timing -setup -sequence "sizeup,swap,buffer" -repair_tns 100 -setup_margin $patch_setup_margin
repair_timing -hold -hold_margin $patch_hold_margin -allow_setup_violations

# Delay cells from the hold repair can drive long wires, as in the partition (runs/015). On run
# 028's top this repair_design stopped on a net that its global route did not reach (RSZ-0074),
# after hold repair had changed two scan nets whose guides miss a pin (GRT-0304): the error is
# printed and the stage goes on, and sign-off's electrical check judges the wires.
if {[catch {repair_design} message]} {
  puts "patch: repair_design after hold repair stopped: $message"
}
repair_timing -hold -hold_margin $patch_hold_margin -allow_setup_violations

# SYNCHRONISER CLEARS
# In shift, rst_n and presetn reach the clears of the reset synchronisers next to the ports with
# no more delay than the wire, and miss removal by up to 0.54 ns at the fast corner (runs/012
# sign-off). The flow does not time removal from those ports, so each synchroniser's clear gets a
# chain of delay cells here. Functional recovery from the ports keeps over 5 ns.
set delay_master [[ord::get_db] findMaster $patch_delay_cell]
set delayed 0
foreach synchroniser $patch_delayed_clears {
  set clears {}
  foreach inst [$block getInsts] {
    if {[string match $synchroniser/stage* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      lappend clears [$inst findITerm RESET_B]
    }
  }
  if {![llength $clears]} {
    error "patch: no clear pins under $synchroniser"
  }
  set net [[lindex $clears 0] getNet]
  lassign [[[lindex $clears 0] getInst] getLocation] x y
  for {set index 0} {$index < $patch_clear_delay_cells} {incr index} {
    set name "patch_clear_${delayed}_$index"
    set cell [odb::dbInst_create $block $delay_master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm X] connect $net
  }
  foreach iterm $clears {
    $iterm disconnect
    $iterm connect $net
  }
  incr delayed
}
puts "patch: $delayed synchroniser clears delayed by $patch_clear_delay_cells cells each"

# RESET BYPASS
# In shift, presetn also reaches the APB side's registers through the bypass that test_mode
# selects, and missed removal there by 0.23 ns at the fast corner (runs/012 sign-off). The bypass
# gates get a chain of delay cells of their own; in functional use they pass the synchroniser.
set bypassed 0
foreach port $patch_delayed_bypass {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match patch_clear_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "patch: no bypass loads on $port"
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  for {set index 0} {$index < $patch_bypass_delay_cells} {incr index} {
    set name "patch_bypass_${bypassed}_$index"
    set cell [odb::dbInst_create $block $delay_master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm X] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  incr bypassed
}
puts "patch: bypass loads of $bypassed ports delayed by $patch_bypass_delay_cells cells each"

# ANTENNAS
# A diode goes beside every gate pin that check_antennas reports on the routed wires.
proc add_antenna_diodes {report prefix} {
  global block antenna_cell
  set channel [open $report]
  set text [read $channel]
  close $channel
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set pin ""
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin 1
    }
  }
  set diodes {}
  foreach name [dict keys $pins] {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $name]]] eq "NULL"} {
      error "patch: antenna pin $name not found"
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "${prefix}_[llength $diodes]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    [$diode findITerm A] connect [$iterm getNet]
    lappend diodes $diode
  }
  return $diodes
}

check_antennas -report_file build/flow/rake_top/5_4_antennas_before.rpt
set diodes [add_antenna_diodes build/flow/rake_top/5_4_antennas_before.rpt patch_antenna]
puts "patch: [llength $diodes] antenna diodes"

# CROSSINGS
# A buffer that the repairs above added can make an upright crossing, which goes round as in the
# route repair stage. Its nets are routed again below with the others on changed cells.
detour_crossings $repeater_buffer
add_band_diodes [block_edge_pins 1] patch_diode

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
puts "patch: [llength $changed] cells added or resized"
join_bands
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set_dont_touch $clock_gates
global_connect

# ROUTING
# Nets on a changed cell and the signal nets of every short lose their wires and are routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set channel [open build/flow/rake_top/5_2_route_drc.rpt]
set shorts 0
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*srcs:\s+(.*)$} $line -> sources]} {
    continue
  }
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
      incr shorts
    }
  }
}
close $channel
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: wires of [dict size $touched] nets removed, $shorts of them named by the router's violations"
global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file build/flow/rake_top/5_4_congestion.rpt
set crossing [crossings_in_guides]
puts "patch: upright crossings: [llength $crossing] nets on TopMetal1 over a partition outside the strips [lrange $crossing 0 9]"

filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc build/flow/rake_top/5_4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {![design_is_routed]} {
  error "patch: unrouted nets remain"
}

# FURTHER ANTENNA ROUNDS
# Nets routed again above can break the rule afresh, so their pins get diodes and another route,
# until the last route leaves no violation.
for {set round 1} {$round < $patch_antenna_rounds && [check_antennas -report_file build/flow/rake_top/5_4_antennas_$round.rpt]} {incr round} {
  remove_fillers
  global_route -start_incremental -congestion_iterations $route_congestion_iterations -allow_congestion
  set diodes [add_antenna_diodes build/flow/rake_top/5_4_antennas_$round.rpt patch_antenna_$round]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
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
  foreach diode $diodes {
    set net [[$diode findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "patch: antenna round $round, [llength $diodes] diodes"
  global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file build/flow/rake_top/5_4_congestion_$round.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc build/flow/rake_top/5_4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
if {[check_antennas -report_file build/flow/rake_top/5_4_antennas.rpt]} {
  puts "patch: antenna violations remain after $patch_antenna_rounds rounds"
}
report_design_area

write_db build/flow/rake_top/5_4_patch.odb
