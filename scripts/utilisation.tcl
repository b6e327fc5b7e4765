# VERDICTS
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

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc open_block {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# PARTITION UTILISATION
# The floorplan sets 53% of the core that the macros leave, and placement, repair and the tree
# add cells to it. Fillers and decaps (LEF class CORE SPACER) are not counted.
set part_database [setting UTIL_PART_DB build/flow/rake_part/6_final.odb]
lassign [setting UTIL_RANGE "0.50 0.70"] lowest highest
if {![file readable $part_database]} {
  verdict utilisation 0 "no partition database at '$part_database'"
} else {
  set block [open_block $part_database]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [expr {[[$block getCoreArea] area] / $dbu / $dbu}]
  set utilisation [expr {$cells / ($core - $macros)}]
  verdict utilisation [expr {$utilisation >= $lowest && $utilisation <= $highest}] \
    [format "%.3f, cells %.0f um2 over core %.0f um2 less macros %.0f um2 (range %.2f to %.2f)" \
      $utilisation $cells $core $macros $lowest $highest]
}

# TOP CHANNELS
# Neighbouring partitions must leave between 0 and 40 um of channel. The channel between two
# neighbours is measured where their outlines face each other.
set top_database [setting UTIL_TOP_DB build/flow/rake_top/6_final.odb]
set channel_limit 40.0
set partitions {u_part0 u_part1 u_part2 u_part3}
if {![file readable $top_database]} {
  verdict channels 0 "no top database at '$top_database'"
} else {
  set block [open_block $top_database]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      verdict "channels $name" 0 "$name is missing or not placed"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $name [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set pairs 0
  set names [dict keys $boxes]
  foreach first $names {
    foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
      lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $second] bx0 by0 bx1 by1
      set facing_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set facing_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$facing_y > 0} {
        set width [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set direction vertical
      } elseif {$facing_x > 0} {
        set width [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set direction horizontal
      } else {
        continue
      }
      incr pairs
      verdict "channel $first $second" [expr {$width >= 0.0 && $width <= $channel_limit}] \
        [format "%s channel %.2f um wide (limit %.1f)" $direction $width $channel_limit]
    }
  }
  verdict "channels" [expr {$pairs == 4}] "$pairs neighbouring pairs among [dict size $boxes] placed partitions (4 expected)"
}

puts "utilisation: $failures failures"
exit [expr {$failures ? 1 : 0}]
