source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_top/settings.tcl

# PARTITION VIEWS
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner $part_views/rake_part_$corner.lib
}

# BAND UTILISATION
# Grouped cells count in their group's band, others in the band that holds their centre.
proc band_utilisation {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells {}
  set rows {}
  foreach region [$block getRegions] {
    set band [$region getName]
    set box [lindex [$region getBoundaries] 0]
    dict set boxes $band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set cells $band 0.0
    dict set rows $band 0.0
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict for {band box} $boxes {
      lassign $box x0 y0 x1 y1
      set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
      set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
      if {$width > 0 && $height > 0} {
        dict set rows $band [expr {[dict get $rows $band] + $width * $height / $dbu / $dbu}]
      }
    }
  }
  set outside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set home ""
    if {[$inst getGroup] ne "NULL"} {
      set home [[$inst getGroup] getName]
    } elseif {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set x [expr {$x + [$master getWidth] / 2}]
      set y [expr {$y + [$master getHeight] / 2}]
      dict for {band box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set home $band
        }
      }
    }
    if {$home eq ""} {
      set outside [expr {$outside + $area}]
    } else {
      dict set cells $home [expr {[dict get $cells $home] + $area}]
    }
  }
  set lines {}
  dict for {band area} $cells {
    lappend lines [format "band %-5s cells %8.0f um2, rows %8.0f um2, utilisation %.3f" $band $area [dict get $rows $band] [expr {$area / [dict get $rows $band]}]]
  }
  lappend lines [format "band none  cells %8.0f um2" $outside]
  return [join $lines \n]
}

# CHANNEL REGIONS
# Each channel piece between the partitions' halos becomes a region with an empty group, so that
# join_bands can put repeaters there.
proc add_channel_regions {} {
  global partition_halo_x partition_halo_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set southwest [[$block findInst u_part0] getBBox]
  set northeast [[$block findInst u_part3] getBBox]
  set halo_x [expr {round($partition_halo_x * $dbu)}]
  set halo_y [expr {round($partition_halo_y * $dbu)}]
  set west [expr {[$southwest xMin] - $halo_x}]
  set east [expr {[$northeast xMax] + $halo_x}]
  set south [expr {[$southwest yMin] - $halo_y}]
  set north [expr {[$northeast yMax] + $halo_y}]
  set left [expr {[$southwest xMax] + $halo_x}]
  set right [expr {[$northeast xMin] - $halo_x}]
  set bottom [expr {[$southwest yMax] + $halo_y}]
  set top [expr {[$northeast yMin] - $halo_y}]
  set boxes [dict create \
    channel_south [list $left $south $right $bottom] \
    channel_middle [list $west $bottom $east $top] \
    channel_north [list $left $top $right $north]]
  dict for {name box} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    odb::dbGroup_create $region $name
  }
}

# CHANNEL CROSSINGS
# The global router detours only a little beyond a net's bounding box, and over the partitions it
# finds no horizontal track. A net between the west and east sides whose pins all lie beside the
# partitions therefore gets a buffer at each mouth of the horizontal channel: the driver's side
# reaches the near one along its band, the two are joined along the channel, and the far one drives
# the far loads along theirs. Repair's repeaters then fall on those legs and stay in their region.
proc steer_crossing_nets {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set channel [lindex [[$block findRegion channel_middle] getBoundaries] 0]
  set group [$block findGroup channel_middle]
  set middle_x [expr {([$channel xMin] + [$channel xMax]) / 2}]
  set middle_y [expr {([$channel yMin] + [$channel yMax]) / 2 - [$master getHeight] / 2}]
  set mouths [list [expr {[$channel xMin] + 2 * [$master getWidth]}] [expr {[$channel xMax] - 3 * [$master getWidth]}]]
  set south_edge [[lindex [[$block findRegion south] getBoundaries] 0] yMax]
  set north_edge [[lindex [[$block findRegion north] getBoundaries] 0] yMin]
  set steered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    set outside 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$y < $south_edge || $y > $north_edge} {
        set outside 1
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x]
      } else {
        lappend loads [list $iterm $x]
      }
    }
    if {$outside || $driver eq ""} {
      continue
    }
    set west [expr {[lindex $driver 1] < $middle_x}]
    set far {}
    foreach load $loads {
      if {([lindex $load 1] < $middle_x) != $west} {
        lappend far [lindex $load 0]
      }
    }
    if {![llength $far]} {
      continue
    }
    set near_x [lindex $mouths [expr {!$west}]]
    set far_x [lindex $mouths $west]
    set name "channel_steer_$steered"
    set near [odb::dbInst_create $block $master "${name}_near"]
    set across [odb::dbNet_create $block "${name}_across"]
    set beyond [odb::dbInst_create $block $master "${name}_far"]
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    [$near findITerm A] connect $net
    [$near findITerm X] connect $across
    [$beyond findITerm A] connect $across
    [$beyond findITerm X] connect $branch
    foreach {inst x} [list $near $near_x $beyond $far_x] {
      $inst setLocation $x $middle_y
      $inst setPlacementStatus PLACED
      $group addInst $inst
    }
    incr steered
  }
  puts "steer_crossing_nets: $steered nets cross the die through the horizontal channel"
}

# BAND MEMBERSHIP
# Repair places its buffers on the nets' straight paths, often over a partition or a channel, where
# no row lies. A cell outside the groups that drives several loads sits near their centre already,
# so it takes the nearest band. One that drives a single load is a repeater, and a nearest band
# would put it on a detour between its neighbours, so it joins its driver's band: the chain then
# collects at its start and its strongest stage drives the long wire. Chains are settled from the
# driver end, and a cell driven from a port or a partition takes the nearest band.
proc join_bands {} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] isCore] && [$inst isPlaced]} {
      lappend pending $inst
    }
  }
  set joined [llength $pending]
  set moved 0
  while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
      set regions [band_of_neighbours $inst]
      if {$regions eq "wait"} {
        lappend waiting $inst
      } elseif {[place_in_band $inst $regions]} {
        incr moved
      }
    }
    # Cells that wait on each other take the nearest band.
    if {[llength $waiting] == [llength $pending]} {
      foreach inst $waiting {
        if {[place_in_band $inst [$block getRegions]]} {
          incr moved
        }
      }
      set waiting {}
    }
    set pending $waiting
  }
  puts "join_bands: $joined cells joined a band, $moved of them moved into it"
}

# The regions a cell may join, or "wait" while its driver is itself unsettled.
proc band_of_neighbours {inst} {
  set block [ord::get_db_block]
  set driver ""
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        incr loads
      } elseif {[$iterm isInputSignal] && [$other isOutputSignal] && $driver eq ""} {
        set driver [$other getInst]
      }
    }
  }
  if {$loads > 1 || $driver eq ""} {
    return [$block getRegions]
  }
  set group [$driver getGroup]
  if {$group ne "NULL"} {
    return [list [$group getRegion]]
  }
  if {[[$driver getMaster] isCore]} {
    return wait
  }
  return [$block getRegions]
}

# Moves a cell to the nearest point of the nearest of the given regions and adds it to that
# region's group. Returns whether it moved.
proc place_in_band {inst regions} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set best ""
  foreach region $regions {
    set box [lindex [$region getBoundaries] 0]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inside_x $inside_y $region]
    }
  }
  lassign $best distance inside_x inside_y region
  if {$distance > 0} {
    $inst setLocation $inside_x $inside_y
  }
  [$block findGroup [$region getName]] addInst $inst
  return [expr {$distance > 0}]
}
