source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $part_views/rake_part.lef
read_verilog build/flow/rake_top/1_synth.v
link_design rake_top
read_sdc flow/sdc/rake_top.sdc
set_corner_rc

# ABC's buffers go, and repair after placement puts back what timing needs.
remove_buffers

# OUTLINE
set master [[ord::get_db] findMaster $partition_master]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

set array_left [expr {$core_margin_x + $west_band + $partition_halo_x}]
set array_bottom [expr {$core_margin_y + $south_band + $partition_halo_y}]
set array_width [expr {2 * $partition_width + $channel_width}]
set array_height [expr {2 * $partition_height + $channel_height}]
set die_width [expr {$array_left + $array_width + $partition_halo_x + $east_band + $core_margin_x}]
set die_height [expr {$array_bottom + $array_height + $partition_halo_y + $north_band + $core_margin_y}]

set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "floorplan: die %.2f x %.2f um, aspect ratio %.3f" $die_width $die_height $aspect]
lassign $aspect_range least most
if {$aspect < $least || $aspect > $most} {
  error [format "floorplan: aspect ratio %.3f lies outside %s to %s" $aspect $least $most]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# PARTITIONS
set block [ord::get_db_block]
foreach {name place} $partition_places {
  lassign $place column row orientation
  set x [expr {$array_left + $column * ($partition_width + $channel_width)}]
  set y [expr {$array_bottom + $row * ($partition_height + $channel_height)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $partition_places [$inst getName]]} {
    error "floorplan: [$inst getName] is a block with no place"
  }
}

# Each partition's clock pin must lie on its edge at the vertical channel, and its signal pins
# on the edge that faces the die's west or east side.
set channel_left [expr {$array_left + $partition_width}]
set channel_right [expr {$channel_left + $channel_width}]
set tolerance 1.0
foreach {name place} $partition_places {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set shape [$iterm getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    if {$pin eq $partition_clock} {
      set facing [expr {abs($x - $channel_left) < $tolerance || abs($x - $channel_right) < $tolerance}]
    } else {
      set facing [expr {abs($x - $array_left) < $tolerance || abs($x - ($array_left + $array_width)) < $tolerance}]
    }
    if {!$facing} {
      error [format "floorplan: %s/%s at x = %.2f faces neither its channel nor its side" $name $pin $x]
    }
  }
}

# ROWS
cut_rows -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y

# CHANNELS
# Rows stay in both channels, between the partitions' halos, for the repeaters of the nets that cross
# them and for the clock trunk. No unit is placed there. The channels become regions only after
# global placement, which diverges on a region without cells (GPL-0304).
set channel_bottom [expr {$array_bottom + $partition_height}]
set channel_top [expr {$channel_bottom + $channel_height}]
set array_right [expr {$array_left + $array_width}]
set array_top [expr {$array_bottom + $array_height}]

# BANDS
# Each band is a region whose group holds the units found by their instance names. Cells that
# repair adds later join a group by join_bands.
set core_left $core_margin_x
set core_right [expr {$die_width - $core_margin_x}]
set south_top [expr {$array_bottom - $partition_halo_y}]
set north_bottom [expr {$array_top + $partition_halo_y}]
set band_boxes [dict create \
  west [list $core_left $south_top [expr {$array_left - $partition_halo_x}] $north_bottom] \
  east [list [expr {$array_right + $partition_halo_x}] $south_top $core_right $north_bottom] \
  north [list $core_left $north_bottom $core_right [expr {$die_height - $core_margin_y}]] \
  south [list $core_left $core_margin_y $core_right $south_top]]

dict for {band units} $band_units {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  lassign [dict get $band_boxes $band] x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $band]
  set members 0
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName] && ![[$inst getMaster] isBlock]} {
      set unit rake_top
    }
    if {$unit in $units} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: $band band $x0 $y0 $x1 $y1 takes $members cells of $units"
}

# TIE CELLS
# One tie per load, in its load's band. Flops without a reset tie RESET_B high, so there are thousands.
set tie_separation 5.0
set tie_masters {}
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
  lappend tie_masters $cell
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set group [[$load getInst] getGroup]
      if {[$load getInst] ne $inst && $group ne "NULL"} {
        $group addInst $inst
        break
      }
    }
  }
}

puts [band_utilisation]
write_db build/flow/rake_top/2_1_floorplan.odb
