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
# finds horizontal tracks only in the Metal5 strips that they leave open. A net between the west and
# east sides whose pins all lie beside the partitions therefore gets a lane: the horizontal channel
# or one of the strips. A buffer stands at each end of its lane: the driver's side reaches the near
# one along its band, the two are joined straight along the lane, and the far one drives the far
# loads along theirs. Repair's repeaters then fall on those legs. Each net takes the nearest lane to
# its pins that still has room; the channel's two ends lie in the channel, a strip's in the west and
# east bands.

# The strips in the top's coordinates (dbu, lower and upper y), from the partition's settings and
# the placed copies in the west column, which the east column repeats.
proc partition_strips {} {
  global partition_places
  set settings [interp create]
  $settings eval [list source flow/rake_part/settings.tcl]
  set strips [$settings eval {set top_strips}]
  interp delete $settings
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lanes {}
  foreach {name place} $partition_places {
    lassign $place column row orientation
    if {$column != 0} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    foreach strip $strips {
      lassign $strip bottom top
      if {$orientation in {MX R180}} {
        set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
        lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
      }
      lappend lanes [list [expr {[$box yMin] + round($bottom * $dbu)}] [expr {[$box yMin] + round($top * $dbu)}]]
    }
  }
  return $lanes
}

proc steer_crossing_nets {buffer_cell} {
  global lane_nets_channel lane_nets_strip
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set channel [lindex [[$block findRegion channel_middle] getBoundaries] 0]
  set west_band [lindex [[$block findRegion west] getBoundaries] 0]
  set east_band [lindex [[$block findRegion east] getBoundaries] 0]
  set middle_x [expr {([$channel xMin] + [$channel xMax]) / 2}]
  set south_edge [[lindex [[$block findRegion south] getBoundaries] 0] yMax]
  set north_edge [[lindex [[$block findRegion north] getBoundaries] 0] yMin]

  # Lanes: name, centre y of the buffers, west and east end x, west and east group, room.
  set half [expr {[$master getHeight] / 2}]
  set lanes [list [list channel [expr {([$channel yMin] + [$channel yMax]) / 2 - $half}] \
    [expr {[$channel xMin] + 2 * [$master getWidth]}] [expr {[$channel xMax] - 3 * [$master getWidth]}] \
    channel_middle channel_middle $lane_nets_channel]]
  set index 0
  foreach strip [partition_strips] {
    lassign $strip bottom top
    lappend lanes [list strip_$index [expr {($bottom + $top) / 2 - $half}] \
      [expr {[$west_band xMax] - 3 * [$master getWidth]}] [expr {[$east_band xMin] + 2 * [$master getWidth]}] \
      west east $lane_nets_strip]
    incr index
  }
  set room {}
  foreach lane $lanes {
    dict set room [lindex $lane 0] [lindex $lane 6]
  }

  set steered 0
  set used {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    set outside 0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$y < $south_edge || $y > $north_edge} {
        set outside 1
      }
      set sum_y [expr {$sum_y + $y}]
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

    # The nearest lane with room, by the mean height of the net's pins.
    set mean_y [expr {$sum_y / [llength [$net getITerms]]}]
    set best ""
    foreach lane $lanes {
      lassign $lane name lane_y
      if {[dict get $room $name] <= 0} {
        continue
      }
      set distance [expr {abs($lane_y - $mean_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $lane]
      }
    }
    if {$best eq ""} {
      error "steer_crossing_nets: every lane is full at [$net getName]"
    }
    lassign [lindex $best 1] name lane_y west_x east_x west_group east_group
    dict incr room $name -1
    dict incr used $name

    if {$west} {
      lassign [list $west_x $west_group $east_x $east_group] near_x near_group far_x far_group
    } else {
      lassign [list $east_x $east_group $west_x $west_group] near_x near_group far_x far_group
    }
    set tag "channel_steer_$steered"
    set near [odb::dbInst_create $block $master "${tag}_near"]
    set across [odb::dbNet_create $block "${tag}_across"]
    set beyond [odb::dbInst_create $block $master "${tag}_far"]
    set branch [odb::dbNet_create $block "${tag}_net"]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    [$near findITerm A] connect $net
    [$near findITerm X] connect $across
    [$beyond findITerm A] connect $across
    [$beyond findITerm X] connect $branch
    foreach {inst x group} [list $near $near_x $near_group $beyond $far_x $far_group] {
      $inst setLocation $x $lane_y
      $inst setPlacementStatus PLACED
      [$block findGroup $group] addInst $inst
    }
    incr steered
  }
  puts "steer_crossing_nets: $steered nets cross the die, by lane: $used"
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
  keep_in_bands
}

# A cell that joins a band by its centre can stand partly outside it, and the legaliser then fails
# on cells beside it (DPL-0017). Every placed cell of a band moves to the nearest point where it lies
# wholly inside.
proc keep_in_bands {} {
  set block [ord::get_db_block]
  set moved 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach inst [$group getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [place_in_band $inst [list $region]]} {
        incr moved
      }
    }
  }
  puts "keep_in_bands: $moved cells moved wholly inside their band"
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

# REPEATER PLANNING
# Repair puts repeaters on a net's straight path, and those over a partition are moved back to the
# band at the chain's start, which leaves wires of up to 3.4 mm with no repeater (runs/011). A long
# net with a single load therefore gets its repeaters here, on a path of one or two bends through
# the bands and channels. A path crosses a partition level only inside a strip, and upright only if
# no other path is shorter by its cost. Repeaters stand every spacing um on free ground, and also where the path leaves free ground
# and where it comes back to it.
proc free_region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $region
    }
  }
  return ""
}

# Cost of a path of corner points: its length, and ten times what runs over a partition, level
# outside the strips, where no track lies, or upright, where the global router finds no TopMetal1
# (see UPRIGHT CROSSINGS below).
proc path_cost {path strips step} {
  set cost 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set cost [expr {$cost + $length}]
    if {$length == 0} {
      continue
    }
    if {$x0 == $x1} {
      set count [expr {int($length / $step)}]
      for {set index 0} {$index < $count} {incr index} {
        set y [expr {$y0 + ($y1 - $y0) * ($index + 0.5) / $count}]
        if {[free_region_at $x0 $y] eq ""} {
          set cost [expr {$cost + 10.0 * $step}]
        }
      }
      continue
    }
    set in_strip 0
    foreach strip $strips {
      if {$y0 >= [lindex $strip 0] && $y0 <= [lindex $strip 1]} {
        set in_strip 1
      }
    }
    if {$in_strip} {
      continue
    }
    set count [expr {int($length / $step)}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$x0 + ($x1 - $x0) * ($index + 0.5) / $count}]
      if {[free_region_at $x $y0] eq ""} {
        set cost [expr {$cost + 10.0 * $step}]
      }
    }
  }
  return $cost
}

# Points along a path at every step, each with whether it lies on free ground.
proc path_points {path step} {
  set points {}
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    for {set index 1} {$index <= $count} {incr index} {
      set x [expr {round($x0 + ($x1 - $x0) * double($index) / $count)}]
      set y [expr {round($y0 + ($y1 - $y0) * double($index) / $count)}]
      lappend points [list $x $y [expr {double($length) / $count}] [free_region_at $x $y]]
    }
  }
  return $points
}

proc plan_repeaters {buffer_cell spacing min_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set spacing [expr {round($spacing * $dbu)}]
  set min_length [expr {round($min_length * $dbu)}]
  set step [expr {round(10 * $dbu)}]
  set strips [partition_strips]
  set channel_x [expr {([[lindex [[$block findRegion channel_north] getBoundaries] 0] xMin] + \
    [[lindex [[$block findRegion channel_north] getBoundaries] 0] xMax]) / 2}]
  set channel_y [expr {([[lindex [[$block findRegion channel_middle] getBoundaries] 0] yMin] + \
    [[lindex [[$block findRegion channel_middle] getBoundaries] 0] yMax]) / 2}]

  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign [$net getITerms] first second
    if {[$first isOutputSignal] && [$second isInputSignal]} {
      lappend nets [list $net $first $second]
    } elseif {[$second isOutputSignal] && [$first isInputSignal]} {
      lappend nets [list $net $second $first]
    }
  }

  set planned 0
  set added 0
  foreach item $nets {
    lassign $item net driver load
    lassign [$driver getAvgXY] found xd yd
    lassign [$load getAvgXY] found xl yl
    if {abs($xl - $xd) + abs($yl - $yd) < $min_length} {
      continue
    }
    set best ""
    foreach path [list \
        [list [list $xd $yd] [list $xl $yd] [list $xl $yl]] \
        [list [list $xd $yd] [list $xd $yl] [list $xl $yl]] \
        [list [list $xd $yd] [list $channel_x $yd] [list $channel_x $yl] [list $xl $yl]] \
        [list [list $xd $yd] [list $xd $channel_y] [list $xl $channel_y] [list $xl $yl]]] {
      set cost [path_cost $path $strips $step]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $path]
      }
    }
    set points [path_points [lindex $best 1] $step]

    # Repeater sites: every spacing on free ground, at the edges of blocked stretches, and none
    # within a quarter spacing of the load.
    set sites {}
    set since 0.0
    set remaining 0.0
    foreach point $points {
      set remaining [expr {$remaining + [lindex $point 2]}]
    }
    set previous_free 1
    foreach point $points next [lrange $points 1 end] {
      lassign $point x y length region
      set since [expr {$since + $length}]
      set remaining [expr {$remaining - $length}]
      set free [expr {$region ne ""}]
      if {$free && $remaining > $spacing / 4} {
        set leaving [expr {$next ne "" && [lindex $next 3] eq ""}]
        set returning [expr {!$previous_free}]
        if {$since >= $spacing || (($leaving || $returning) && $since >= $spacing / 4)} {
          lappend sites [list $x $y $region]
          set since 0.0
        }
      }
      set previous_free $free
    }
    if {![llength $sites]} {
      continue
    }

    set current $net
    $load disconnect
    foreach site $sites {
      lassign $site x y region
      set name "repeater_$added"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      [$block findGroup [$region getName]] addInst $inst
      [$inst findITerm A] connect $current
      set current [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm X] connect $current
      incr added
    }
    $load connect $current
    incr planned
  }
  puts "plan_repeaters: $added repeaters on $planned nets of over [expr {$min_length / $dbu}] um"
}

# UPRIGHT CROSSINGS
# Over a partition the global router finds TopMetal1 capacity only inside the Metal5 strips, although
# the layer is open there between the partition's supply straps. A net whose driver stands below or
# above a partition and whose loads stand on its other side, inside its x range, runs straight up
# over it: such nets made 386 of run 016's 398 overflow, and detailed routing once shorted a strap
# on one of them (runs/012). Each such crossing goes round instead: a buffer below and one above the
# partition in the free ground beside it, on its side nearer to the net, joined up that side's band
# or channel. The far loads move to the far buffer, which may cross the next partition in turn.

# The partitions' boxes in dbu, each with the x of the free ground just west and east of it.
proc partition_corridors {} {
  global partition_places
  set block [ord::get_db_block]
  set inset [expr {round(5 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach {name place} $partition_places {
    set box [[$block findInst $name] getBBox]
    set west ""
    set east ""
    foreach region [$block getRegions] {
      set free [lindex [$region getBoundaries] 0]
      if {[$free yMax] <= [$box yMin] || [$free yMin] >= [$box yMax]} {
        continue
      }
      if {[$free xMax] <= [$box xMin] && ($west eq "" || [$free xMax] > $west + $inset)} {
        set west [expr {max([$free xMin], [$free xMax] - $inset)}]
      }
      if {[$free xMin] >= [$box xMax] && ($east eq "" || [$free xMin] < $east - $inset)} {
        set east [expr {min([$free xMax], [$free xMin] + $inset)}]
      }
    }
    if {$west eq "" || $east eq ""} {
      error "partition_corridors: $name has no free ground on both sides"
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $west $east]
  }
  return $boxes
}

# A pin's position, for an instance pin or a port.
proc pin_xy {pin} {
  if {[string match "*dbBTerm*" $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$pin getAvgXY] found x y
  return [list $x $y]
}

# A port moved to a new net leaves its old net, which still carries the port's name, and the netlist
# writer then merges both under that name (run 018: a loop through each detour of scan_out[0] to
# scan_out[3], and two drivers on each). The net that holds a port takes the port's name, and the
# old net a name of its own.
proc keep_port_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      set index 0
      while {[$block findNet "${name}_feed_$index"] ne "NULL"} {
        incr index
      }
      $other rename "${name}_feed_$index"
    }
    $net rename $name
    incr renamed
  }
  puts "keep_port_net_names: $renamed port nets renamed"
  return $renamed
}

proc detour_crossings {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set boxes [partition_corridors]
  set regions [$block getRegions]
  set added 0
  set crossings 0
  set index 0
  set pending [$block getNets]
  while {[llength $pending]} {
    set created {}
    foreach net $pending {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver $bterm
        } else {
          lappend loads $bterm
        }
      }
      if {$driver eq "" || ![llength $loads]} {
        continue
      }
      if {![string match "*dbBTerm*" $driver] && [string match "*slgcp*" [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [pin_xy $driver] xd yd
      foreach box $boxes {
        lassign $box name x0 y0 x1 y1 west east
        if {$xd <= $x0 || $xd >= $x1 || ($yd >= $y0 && $yd <= $y1)} {
          continue
        }
        set below [expr {$yd < $y0}]
        set far {}
        set sum 0
        foreach load $loads {
          lassign [pin_xy $load] xl yl
          if {$xl > $x0 && $xl < $x1 && (($below && $yl > $y1) || (!$below && $yl < $y0))} {
            lappend far $load
            incr sum $xl
          }
        }
        if {![llength $far]} {
          continue
        }
        set aim [expr {($xd + $sum / [llength $far]) / 2}]
        set x [expr {$aim - $x0 < $x1 - $aim ? $west : $east}]
        set near_y [expr {$below ? $y0 - [$master getHeight] : $y1 + [$master getHeight]}]
        set far_y [expr {$below ? $y1 + [$master getHeight] : $y0 - [$master getHeight]}]
        while {[$block findInst "crossing_$index"] ne "NULL" || [$block findInst "crossing_[expr {$index + 1}]"] ne "NULL" \
            || [$block findNet "crossing_${index}_net"] ne "NULL" || [$block findNet "crossing_[expr {$index + 1}]_net"] ne "NULL"} {
          incr index 2
        }
        set first [odb::dbInst_create $block $master "crossing_$index"]
        set second [odb::dbInst_create $block $master "crossing_[expr {$index + 1}]"]
        foreach {inst y} [list $first $near_y $second $far_y] {
          $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
          $inst setPlacementStatus PLACED
          place_in_band $inst $regions
        }
        [$first findITerm A] connect $net
        set side [odb::dbNet_create $block "crossing_${index}_net"]
        [$first findITerm X] connect $side
        [$second findITerm A] connect $side
        set beyond [odb::dbNet_create $block "crossing_[expr {$index + 1}]_net"]
        [$second findITerm X] connect $beyond
        foreach load $far {
          $load disconnect
          $load connect $beyond
        }
        lappend created $beyond
        incr added 2
        incr index 2
        incr crossings
        break
      }
    }
    set pending $created
  }
  keep_port_net_names
  # Repair's unbuffering would undo a detour, so the buffers keep their place and size. global_connect
  # skips a do-not-touch cell, so the supplies are joined first.
  set buffers [get_cells -quiet crossing_*]
  if {[llength $buffers]} {
    unset_dont_touch $buffers
    global_connect
    set_dont_touch $buffers
  }
  puts "detour_crossings: $crossings partition crossings go round, $added buffers"
  return $crossings
}

# Nets whose global route runs on TopMetal1 over a partition outside its strips, by name.
proc crossings_in_guides {} {
  set block [ord::get_db_block]
  set strips [partition_strips]
  set boxes [partition_corridors]
  set edge [expr {round(20 * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "TopMetal1"} {
        continue
      }
      set box [$guide getBox]
      set over 0
      foreach partition $boxes {
        lassign $partition name x0 y0 x1 y1
        set low [expr {max($y0, [$box yMin])}]
        set high [expr {min($y1, [$box yMax])}]
        # A guide's gcells at a partition's edge reach a few um over it.
        if {min($x1, [$box xMax]) <= max($x0, [$box xMin]) || $high - $low <= $edge} {
          continue
        }
        # Over the partition, and not wholly inside one strip.
        set over 1
        foreach strip $strips {
          if {$low >= [lindex $strip 0] && $high <= [lindex $strip 1]} {
            set over 0
          }
        }
      }
      if {$over} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# PORT BUFFERS
# A port whose net reaches more than one pin, or a pin other than a buffer's, gets a buffer of its
# own beside the pin. Constant and unread ports are left alone, and so are the clocks, whose trees
# start with a buffer.
proc buffer_bare_ports {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    # Hold repair's delay cells are buffers too.
    if {[llength $iterms] == 1 && [regexp {^sg13g2_(buf|dlygate|dlyb|tiel|tieh)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    while {[$block findInst "port_buffer_$index"] ne "NULL" || [$block findNet "port_buffer_${index}_net"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
    set own [odb::dbNet_create $block "port_buffer_${index}_net"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $bterm disconnect
    $bterm connect $own
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $own
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $own
    }
    incr added
  }
  puts "buffer_bare_ports: $added ports given a buffer"
  if {$added} {
    join_bands
    detailed_placement
  }
  return $added
}
