source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

open_stage build/flow/rake_top/2_1_floorplan.odb flow/sdc/rake_top.sdc

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# CHANNEL CENTRES
set column_edges {}
set row_edges {}
foreach {name place} $partition_places {
  set box [[$block findInst $name] getBBox]
  dict lappend column_edges [lindex $place 0] [$box xMin] [$box xMax]
  dict lappend row_edges [lindex $place 1] [$box yMin] [$box yMax]
}
set channel_x [expr {([tcl::mathfunc::max {*}[dict get $column_edges 0]] + [tcl::mathfunc::min {*}[dict get $column_edges 1]]) / 2.0 / $dbu}]
set channel_y [expr {([tcl::mathfunc::max {*}[dict get $row_edges 0]] + [tcl::mathfunc::min {*}[dict get $row_edges 1]]) / 2.0 / $dbu}]

# EDGES
# The track of an edge's pin layer across the edge.
proc edge_track {edge} {
  global tech dbu edge_layers
  set layer [$tech findLayer [dict get $edge_layers $edge]]
  if {$edge in {north south}} {
    return [expr {[$layer getPitchX] / $dbu}]
  }
  return [expr {[$layer getPitchY] / $dbu}]
}

# The length of an edge that a list of groups takes.
proc edge_span {edge groups} {
  global pin_pitch_tracks pin_group_gap
  set slots [expr {$pin_group_gap * ([llength $groups] - 1)}]
  foreach group $groups {
    foreach pattern $group {
      incr slots [llength [get_ports $pattern]]
    }
  }
  return [expr {$slots * [dict get $pin_pitch_tracks $edge] * [edge_track $edge]}]
}

# Places the groups of one edge from a start point on, one pin every few tracks and a gap between
# groups. Returns the names placed and the position after the last pin.
proc place_edge {edge groups start} {
  global tech dbu edge_layers pin_length pin_pitch_tracks pin_group_gap
  global die_left die_right die_bottom die_top
  set layer_name [dict get $edge_layers $edge]
  set width [expr {[[$tech findLayer $layer_name] getWidth] / $dbu}]
  if {$edge in {north south}} {
    set size [list $width $pin_length]
  } else {
    set size [list $pin_length $width]
  }
  set track [edge_track $edge]
  set pitch [expr {[dict get $pin_pitch_tracks $edge] * $track}]
  set position [expr {round($start / $track) * $track}]
  set placed {}
  foreach group $groups {
    foreach pattern $group {
      set names {}
      foreach port [get_ports $pattern] {
        lappend names [get_name $port]
      }
      if {![llength $names]} {
        error "pins: $pattern matches no port"
      }
      foreach name [lsort -dictionary $names] {
        switch $edge {
          west  { set location [list [expr {$die_left + $pin_length / 2.0}] $position] }
          east  { set location [list [expr {$die_right - $pin_length / 2.0}] $position] }
          north { set location [list $position [expr {$die_top - $pin_length / 2.0}]] }
          south { set location [list $position [expr {$die_bottom + $pin_length / 2.0}]] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        lappend placed $name
        set position [expr {$position + $pitch}]
      }
    }
    set position [expr {$position + $pin_group_gap * $pitch}]
  }
  return [list $placed [expr {$position - $pin_group_gap * $pitch}]]
}

# SIGNAL PINS
set placed {}
set south_centre [expr {$south_pin_centre eq "" ? $channel_x : $south_pin_centre}]
foreach {edge centre} [list west $channel_y east $channel_y north $channel_x south $south_centre] {
  set groups [dict get $pin_groups $edge]
  lassign [place_edge $edge $groups [expr {$centre - [edge_span $edge $groups] / 2.0}]] names end
  lappend placed {*}$names
  puts [format "pins: %d on the %s edge, centred on %.2f um" [llength $names] $edge $centre]
}

# CLOCK AND RESET
# They enter at the southwest corner, on the south edge next to the west end.
lassign [place_edge south [dict get $pin_groups corner] [expr {$die_left + $corner_offset}]] names end
lappend placed {*}$names
puts [format "pins: %s at the southwest corner, up to x = %.2f um" $names $end]

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "pins: [$bterm getName] is in no pin group"
  }
}

write_db build/flow/rake_top/2_2_pins.odb
