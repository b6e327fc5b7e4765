# TARGETS
set required_utilisation 0.53
set utilisation_tolerance 0.03
set least_halo 10.0
set required_symbol_buffer RM_IHPSG13_1P_1024x64_c2_bm_bist
set required_sample_buffer RM_IHPSG13_2P_512x32_c2_bm_bist
set signal_stack {Metal1 Metal2 Metal3 Metal4 Metal5}
set required_strap_layer TopMetal1
set required_sram_strap_layer Metal5
set grid_stack [list Metal1 $required_sram_strap_layer $required_strap_layer]
set supply_pin_layer TopMetal1
set clock_pin_tolerance 5.0
set sample_buffer_reach 100.0
# Beyond its halo, a macro's pin edge must look onto rows for at least this depth.
set access_depth 20.0

set folder build/flow/rake_part
if {[info exists ::env(CHECK_DIR)]} {
  set folder $::env(CHECK_DIR)
}
source flow/rake_part/settings.tcl

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {$dx * $dy}]
}

# FLOORPLAN UTILISATION
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $folder/2_4_grid.odb
set block [[$floorplan getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master isCore]} {
    set cells [expr {$cells + $area}]
  }
}
set core_area [expr {[[$block getCoreArea] area] / $dbu / $dbu}]
set utilisation [expr {$cells / ($core_area - $macros)}]
verdict utilisation_setting [expr {abs($target_utilisation - $required_utilisation) < 1e-6}] \
  "settings aim at $target_utilisation, the target is $required_utilisation"
verdict utilisation [expr {abs($utilisation - $required_utilisation) <= $utilisation_tolerance}] \
  [format "%.3f of the core that the macros leave at floorplan (target %.2f +- %.2f)" $utilisation $required_utilisation $utilisation_tolerance]

# PLACED DATABASE
read_db $folder/3_place.odb
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_left core_bottom core_right core_top
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

proc box_of {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# The edge that holds most of a macro's signal pins, as placed.
proc pin_edge {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set votes [dict create N 0 S 0 E 0 W 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_of $iterm] px0 py0 px1 py1
    set distances [dict create N [expr {$y1 - $py1}] S [expr {$py0 - $y0}] E [expr {$x1 - $px1}] W [expr {$px0 - $x0}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr votes $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

# MACROS
set placed_macros {}
set symbol_count 0
set sample_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend placed_macros $inst
  if {$master eq $required_symbol_buffer} {
    incr symbol_count
  } elseif {$master eq $required_sample_buffer} {
    incr sample_count
  }
}
verdict macro_count [expr {$symbol_count == 4 && $sample_count == 1 && [llength $placed_macros] == 5}] \
  "$symbol_count symbol buffers, $sample_count sample buffer, [llength $placed_macros] macros in all"

set rows {}
foreach row [$block getRows] {
  lappend rows [box_of $row]
}

foreach inst $placed_macros {
  set name [$inst getName]
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set status [$inst getPlacementStatus]
  set inside [expr {$x0 >= $core_left - 1e-3 && $y0 >= $core_bottom - 1e-3 && $x1 <= $core_right + 1e-3 && $y1 <= $core_top + 1e-3}]
  verdict "macro_placed $name" [expr {$status in {FIRM LOCKED COVER} && $inside}] "$status at ($x0, $y0), inside the core: $inside"

  # Orientation: the north row looks down, the south row up, and every pin edge onto rows.
  set edge [pin_edge $inst]
  set middle [expr {($y0 + $y1) / 2.0}]
  if {[[$inst getMaster] getName] eq $required_sample_buffer} {
    set wanted {N S}
  } elseif {$middle > $core_middle} {
    set wanted {S}
  } else {
    set wanted {N}
  }
  switch $edge {
    N {set strip [list $x0 [expr {$y1 + $macro_halo_y}] $x1 [expr {$y1 + $macro_halo_y + $access_depth}]]}
    S {set strip [list $x0 [expr {$y0 - $macro_halo_y - $access_depth}] $x1 [expr {$y0 - $macro_halo_y}]]}
    E {set strip [list [expr {$x1 + $macro_halo_x}] $y0 [expr {$x1 + $macro_halo_x + $access_depth}] $y1]}
    W {set strip [list [expr {$x0 - $macro_halo_x - $access_depth}] $y0 [expr {$x0 - $macro_halo_x}] $y1]}
  }
  set covered 0.0
  foreach row $rows {
    set covered [expr {$covered + [overlap $row $strip]}]
  }
  lassign $strip sx0 sy0 sx1 sy1
  set share [expr {$covered / (($sx1 - $sx0) * ($sy1 - $sy0))}]
  verdict "macro_orientation $name" [expr {$edge in $wanted && $share >= 0.5}] \
    [format "%s, pins on the %s edge (wanted %s), %.0f%% rows beyond it" [$inst getOrient] $edge [join $wanted " or "] [expr {100 * $share}]]
}

# ARRANGEMENT
set north {}
set south {}
foreach inst $placed_macros {
  if {[[$inst getMaster] getName] ne $required_symbol_buffer} {
    set sample [box_of $inst]
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  if {($y0 + $y1) / 2.0 > $core_middle} {
    lappend north [list $x0 $y0 $x1 $y1]
  } else {
    lappend south [list $x0 $y0 $x1 $y1]
  }
}
foreach side {north south} {
  set boxes [lsort -real -index 0 [set $side]]
  set ok [expr {[llength $boxes] == 2}]
  set detail "[llength $boxes] symbol buffers"
  if {$ok} {
    lassign $boxes first second
    set gap [expr {[lindex $second 0] - [lindex $first 2]}]
    if {$side eq "north"} {
      set flush [expr {abs([lindex $first 3] - $core_top) < 1.0 && abs([lindex $second 3] - $core_top) < 1.0}]
    } else {
      set flush [expr {abs([lindex $first 1] - $core_bottom) < 1.0 && abs([lindex $second 1] - $core_bottom) < 1.0}]
    }
    set ok [expr {$flush && $gap >= 2 * $macro_halo_x - 1e-3 && $gap <= 40.0}]
    set detail [format "%s, %.1f um apart, on the core's %s edge: %s" $detail $gap $side $flush]
  }
  verdict "arrangement $side" $ok $detail
}
if {[info exists sample]} {
  lassign $sample x0 y0 x1 y1
  set reach [expr {$x0 - $core_left}]
  set between [expr {[llength $south] && [llength $north] && $y0 > [lindex $south 0 3] && $y1 < [lindex $north 0 1]}]
  verdict "arrangement sample" [expr {$between && $reach <= $sample_buffer_reach}] \
    [format "%.1f um from the core's west edge, in the band: %s" $reach $between]
}

# HALOS
verdict halo_setting [expr {$macro_halo_x >= $least_halo && $macro_halo_y >= $least_halo}] \
  "halos of $macro_halo_x x $macro_halo_y um (at least $least_halo)"
set intruders 0
set example ""
foreach inst $placed_macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $macro_halo_x + 1e-3}] [expr {$y0 - $macro_halo_y + 1e-3}] [expr {$x1 + $macro_halo_x - 1e-3}] [expr {$y1 + $macro_halo_y - 1e-3}]]
  foreach row $rows {
    if {[overlap $row $keep_out] > 0} {
      incr intruders
      set example "a row at y = [lindex $row 1] within [$inst getName]'s halo"
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    if {[overlap [box_of $cell] $keep_out] > 0} {
      incr intruders
      set example "[$cell getName] within [$inst getName]'s halo"
    }
  }
}
verdict halos [expr {$intruders == 0}] "$intruders rows or cells inside a macro's halo $example"

# PINS
lassign $die_box die_left die_bottom die_right die_top
set die_middle [expr {($die_bottom + $die_top) / 2.0}]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {![llength $boxes]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$kind in {POWER GROUND}} {
      if {$layer ne $supply_pin_layer} {
        lappend misplaced "$name on $layer"
      }
    } elseif {$name eq "clk"} {
      if {abs($x1 - $die_right) > 1e-3 || abs(($y0 + $y1) / 2.0 - $die_middle) > $clock_pin_tolerance} {
        lappend misplaced "clk at ($x0, $y0), not the middle of the east edge"
      }
    } else {
      if {abs($x0 - $die_left) > 1e-3} {
        lappend misplaced "$name at ($x0, $y0), not on the west edge"
      }
    }
    if {$kind ni {POWER GROUND} && $layer ni $signal_stack} {
      lappend misplaced "$name on $layer"
    }
  }
  if {$kind ni {POWER GROUND}} {
    incr signal_pins
  }
}
verdict pins [expr {![llength $misplaced]}] \
  "$signal_pins signal pins, clk on the east edge, the rest on the west edge, supplies on $supply_pin_layer; [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# LAYERS
set stack_ok [expr {[lindex $signal_layers 0] in $signal_stack && [lindex $signal_layers end] eq [lindex $signal_stack end]}]
verdict signal_layer_setting $stack_ok "signals route on [join $signal_layers -] (within [lindex $signal_stack 0]-[lindex $signal_stack end], up to [lindex $signal_stack end])"
set top [$block getMaxRoutingLayer]
if {$top > 0} {
  set top_name [[$tech findRoutingLayer $top] getName]
  verdict signal_layer_database [expr {$top_name eq [lindex $signal_stack end]}] "the database routes signals up to $top_name"
}
# The strips that the partition leaves to the top lie on a signal layer, inside the core, apart from
# each other and clear of every macro and its halo, where the SRAM grid's stripes run.
set strip_faults {}
set last_top -1e9
foreach strip [lsort -real -index 0 $top_strips] {
  lassign $strip bottom top
  set strip_box [list $core_left $bottom $core_right $top]
  if {$bottom >= $top || $bottom < $core_bottom || $top > $core_top || $bottom < $last_top} {
    lappend strip_faults "$bottom-$top out of the core or overlapping"
  }
  set last_top $top
  foreach inst $placed_macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] [expr {$x1 + $macro_halo_x}] [expr {$y1 + $macro_halo_y}]]
    if {[overlap $strip_box $keep_out] > 0} {
      lappend strip_faults "$bottom-$top over [$inst getName]"
    }
  }
}
verdict top_strips [expr {$top_strip_layer in $signal_stack && [llength $top_strips] > 0 && ![llength $strip_faults]}] \
  "[llength $top_strips] strips of $top_strip_layer for the top; [llength $strip_faults] faults [lrange $strip_faults 0 3]"
verdict grid_layer_setting [expr {$sram_strap_layer eq $required_sram_strap_layer && $strap_layer eq $required_strap_layer}] \
  "straps on $strap_layer, SRAM stripes on $sram_strap_layer"
set strays {}
set used {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      dict incr used $layer
      if {$layer ni $grid_stack} {
        lappend strays "[$net getName] on $layer"
      }
    }
  }
}
verdict grid_layers [expr {![llength $strays] && [dict exists $used $required_sram_strap_layer] && [dict exists $used $required_strap_layer]}] \
  "supply shapes on [lsort [dict keys $used]]; [llength $strays] outside [join $grid_stack {, }]"

# SCAN
set package [open rtl/common/rake_pkg.sv]
set chains_wanted ""
regexp {PART_CHAINS\s*=\s*(\d+)} [read $package] -> chains_wanted
close $package
set scan_ins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set scan_outs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
verdict scan_chain_setting [expr {$chains_wanted ne "" && $scan_chains == $chains_wanted && $scan_ins == $chains_wanted && $scan_outs == $chains_wanted}] \
  "settings plan $scan_chains chains, the package $chains_wanted, the ports $scan_ins in and $scan_outs out"

set plain {}
set scan_flops 0
set open_enables 0
set stitched 0
set gates 0
set loose_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_*gcp_* $name]} {
    incr gates
    if {![$inst isDoNotTouch]} {
      incr loose_gates
    }
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
      incr open_enables
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {$scan_flops > 0 && ![llength $plain] && $open_enables == 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 2], $open_enables with an open scan enable"
verdict clock_gates [expr {$gates > 0 && $loose_gates == 0}] "$gates clock gates, $loose_gates not marked do not touch"

# Each chain runs from scan_in[k] through scan data pins to scan_out[k], through the buffers and delay cells
# that repair puts on its links. Inverters and other gates on a flop's output are functional logic.
proc next_flops {net} {
  set found {}
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dly* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [next_flops [$out getNet]] more more_ends
          lappend found {*}$more
          lappend ends {*}$more_ends
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend ends [$bterm getName]
    }
  }
  return [list $found $ends]
}
if {$stitched == 0} {
  puts "NOTE scan_chains: the chains are not stitched yet, so only the plan above is held"
} else {
  set complete 0
  set lengths {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set end ""
    set visited {}
    while {$net ne "NULL" && $end eq ""} {
      lassign [next_flops $net] flops ends
      if {[llength $ends]} {
        set end [lindex $ends 0]
      }
      if {[llength $flops] != 1 || [lindex $flops 0] in $visited} {
        break
      }
      set flop [lindex $flops 0]
      lappend visited $flop
      incr length
      set q [$flop findITerm Q]
      set net [$q getNet]
    }
    lappend lengths $length
    if {$end eq "scan_out\[$k\]"} {
      incr complete
    }
  }
  verdict scan_chains [expr {$complete == $scan_chains}] "$complete of $scan_chains chains run from scan_in to scan_out, lengths $lengths, $stitched flops stitched of $scan_flops"

  # A synchroniser's first stage may be metastable, so no scan_out may follow it alone.
  set bad_ends {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set net [[$block findBTerm "scan_out\[$k\]"] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm SCD] ne "NULL"} {
        break
      }
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq ""} {
        break
      }
    }
    if {$driver ne "" && [string first {u_sync/stage\[0\]} [$driver getName]] >= 0} {
      lappend bad_ends "scan_out\[$k\] after [$driver getName]"
    }
  }
  verdict scan_chain_ends [expr {![llength $bad_ends]}] "[llength $bad_ends] chains end on a synchroniser's first stage $bad_ends"
}

puts "check_floorplan: $failures failures in $folder"
if {$failures} {
  exit 1
}
