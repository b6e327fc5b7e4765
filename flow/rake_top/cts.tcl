source $::env(RAKE_ROOT)/flow/rake_top/load.tcl
source flow/rake_top/clock_settings.tcl

set input [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/rake_top/3_place.odb"}]
set output [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/rake_top/4_cts.odb"}]
open_stage $input flow/sdc/rake_top.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  if {![dict exists $part_insertion $corner]} {
    error "cts: no register insertion of the partition at $corner in $part_views"
  }
}

# BANDS
set boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set boxes [$region getName] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc band_at {x y} {
  global boxes
  dict for {band box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $band
    }
  }
  return ""
}

proc centre {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# BUFFERS
# A buffer centred on a point in um joins the band there. Returns its output net.
set placed_buffers {}
proc add_buffer {tag master x y net} {
  global block dbu placed_buffers boxes
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell clkbuf_$tag]
  # Rows lie only in the bands and channels, so a point over a partition moves to the nearest band.
  set band [band_at $x $y]
  if {$band eq ""} {
    set best ""
    dict for {name box} $boxes {
      lassign $box x0 y0 x1 y1
      set inside_x [expr {min(max($x, $x0 + 5.0), $x1 - 5.0)}]
      set inside_y [expr {min(max($y, $y0 + 5.0), $y1 - 5.0)}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name $inside_x $inside_y]
      }
    }
    lassign $best distance band x y
    puts [format "cts: clkbuf_%s moved %.1f um into the %s band" $tag $distance $band]
  }
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2.0)}] [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$block findGroup $band] addInst $inst
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block clknet_$tag]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend placed_buffers $inst
  return $output
}

# Points at equal steps of at most spacing along a path of corners, from one step past the start
# to the end.
proc steps {path spacing} {
  set legs {}
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set size [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $size]
    set length [expr {$length + $size}]
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set remaining [expr {$length * $step / $count}]
    foreach leg $legs {
      lassign $leg from to size
      if {$remaining <= $size || $leg eq [lindex $legs end]} {
        set fraction [expr {$size > 0 ? min(1.0, $remaining / $size) : 1.0}]
        lappend points [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
          [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
        break
      }
      set remaining [expr {$remaining - $size}]
    }
  }
  return $points
}

proc chain {tag master points net} {
  set index 0
  foreach point $points {
    set net [add_buffer ${tag}_$index $master {*}$point $net]
    incr index
  }
  return $net
}

# PADS
# Pad buffers in front of a load pin delay its group. The newest pad drives the pin.
set pad_count 0
proc add_pads {iterm count} {
  global block pad_count clock_pad_buffer
  set inst [$iterm getInst]
  set cell [[ord::get_db] findMaster $clock_pad_buffer]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $cell clkpad_$pad_count]
    set net [odb::dbNet_create $block clkpadnet_$pad_count]
    $net setSigType CLOCK
    incr pad_count
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $buffer
    }
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
  }
}

proc remove_pads {iterm count} {
  for {set index 0} {$index < $count} {incr index} {
    set buffer [lindex [pad_chain $iterm] 0]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# The pads in front of a pin, nearest first.
proc pad_chain {iterm} {
  set pads {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clkpad_* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CLOCK LOADS
# Every load leaves the clk net, which then feeds the trunk alone. The clock gates' inputs move,
# and repair cannot buffer a net with a do-not-touch load, so the gates are free until the end.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set band_flops {}
set band_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins $iterm
    continue
  }
  if {[$inst getGroup] eq "NULL"} {
    error "cts: [$inst getName] on clk is in no band"
  }
  set band [[$inst getGroup] getName]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    dict lappend band_gates $band $iterm
  } else {
    dict lappend band_flops $band $iterm
  }
}
puts "cts: clk reaches [llength $partition_pins] partitions, [llength [concat {*}[dict values $band_flops]]] flops and [llength [concat {*}[dict values $band_gates]]] clock gates"

# GEOMETRY
# The channel cross lies between the partitions' columns and rows.
set column_edges {}
set row_edges {}
foreach {name place} $partition_places {
  set box [[$block findInst $name] getBBox]
  dict lappend column_edges [lindex $place 0] [$box xMin] [$box xMax]
  dict lappend row_edges [lindex $place 1] [$box yMin] [$box yMax]
}
set cross_x [expr {([tcl::mathfunc::max {*}[dict get $column_edges 0]] + [tcl::mathfunc::min {*}[dict get $column_edges 1]]) / 2.0 / $dbu}]
set cross_y [expr {([tcl::mathfunc::max {*}[dict get $row_edges 0]] + [tcl::mathfunc::min {*}[dict get $row_edges 1]]) / 2.0 / $dbu}]
set cross [list $cross_x $cross_y]

proc band_middle {band axis} {
  global boxes
  lassign [dict get $boxes $band] x0 y0 x1 y1
  return [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
}
set entries [dict create \
  west [list [band_middle west x] $cross_y] \
  east [list [band_middle east x] $cross_y] \
  north [list $cross_x [band_middle north y]] \
  south [list $cross_x [band_middle south y]]]

# TRUNK
# It climbs the west band from the clk pin's corner and follows the horizontal channel to the
# cross. Its first buffer stands at the pin.
set start [list [band_middle west x] [band_middle south y]]
set corner [list [band_middle west x] $cross_y]
set trunk [chain trunk $clock_trunk_buffer [concat [list $start] [steps [list $start $corner $cross] $clock_trunk_spacing]] $clock_net]

# BRANCHES
# The clock pins of each partition pair lie level with each other, the same distance above and
# below the cross, so the two branches match.
set pairs {}
foreach iterm $partition_pins {
  dict lappend pairs [expr {[lindex [centre $iterm] 1] > $cross_y ? "north" : "south"}] $iterm
}
dict for {side pins} $pairs {
  set end [list $cross_x [lindex [centre [lindex $pins 0]] 1]]
  set net [chain branch_$side $clock_trunk_buffer [steps [list $cross $end] $clock_trunk_spacing] $trunk]
  foreach iterm $pins {
    $iterm connect $net
  }
}

# ARMS
# A tap at the cross feeds an arm to the middle of each band. There the band's loads split into
# segments along the band, no longer than clock_band_segment each. A chain of trunk buffers feeds
# each segment's centre, where one buffer drives the segment's clock gates and another its ungated
# flops, so that each group can be delayed on its own. With one buffer for the whole band, the tree
# builder left nets of up to 3 mm in the bands, with its buffers at the far end from their loads
# (runs/018: clknet_3_7_2_clknet_flops_north, 0.79 pF and 0.76 ns of wire at slow).
proc segments {iterms axis length} {
  set items {}
  foreach iterm $iterms {
    lappend items [list $iterm {*}[centre [$iterm getInst]]]
  }
  set index [expr {$axis eq "x" ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set low [lindex $items 0 $index]
  set high [lindex $items end $index]
  set count [expr {max(1, int(ceil(($high - $low) / $length)))}]
  set pieces [lrepeat $count {}]
  foreach item $items {
    set piece [expr {min($count - 1, int(($count * ([lindex $item $index] - $low)) / max($high - $low, 1e-6)))}]
    lset pieces $piece [concat [lindex $pieces $piece] [list $item]]
  }
  return [lmap piece $pieces {if {[llength $piece]} {set piece} else continue}]
}

proc mean_point {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

set tap [add_buffer tap $clock_trunk_buffer {*}$cross $trunk]
set tree_nets {}
set arm_ends {}
set groups {}
dict for {band entry} $entries {
  set gates [expr {[dict exists $band_gates $band] ? [dict get $band_gates $band] : {}}]
  set flops [expr {[dict exists $band_flops $band] ? [dict get $band_flops $band] : {}}]
  if {![llength $gates] && ![llength $flops]} {
    continue
  }
  set points [steps [list $cross $entry] $clock_trunk_spacing]
  set arm [chain arm_$band $clock_trunk_buffer $points $tap]
  dict set arm_ends $band [[$block findInst clkbuf_arm_${band}_[expr {[llength $points] - 1}]] findITerm A]

  set axis [expr {$band in {north south} ? "x" : "y"}]
  set pieces [segments [concat $gates $flops] $axis $clock_band_segment]
  puts "cts: $band band, [llength $gates] gates and [llength $flops] flops in [llength $pieces] segments"
  set segment 0
  foreach piece $pieces {
    set name [expr {[llength $pieces] > 1 ? "${band}_$segment" : $band}]
    set piece_gates {}
    set piece_flops {}
    foreach item $piece {
      if {[lindex $item 0] in $gates} {
        lappend piece_gates $item
      } else {
        lappend piece_flops $item
      }
    }
    # The feed runs along the band's middle to the segment's centre. Its last point is the roots'.
    lassign [mean_point $piece] centre_x centre_y
    set root [expr {$axis eq "x" ? [list $centre_x [lindex $entry 1]] : [list [lindex $entry 0] $centre_y]}]
    set distance [expr {abs([lindex $root 0] - [lindex $entry 0]) + abs([lindex $root 1] - [lindex $entry 1])}]
    set feed $arm
    if {$distance > $clock_trunk_spacing / 4.0} {
      set feed [chain feed_$name $clock_trunk_buffer [steps [list $entry $root] $clock_trunk_spacing] $arm]
    }

    if {[llength $piece_gates]} {
      set gate_net [add_buffer gates_$name $clock_trunk_buffer {*}[mean_point $piece_gates] $feed]
      lappend tree_nets $gate_net
      foreach item $piece_gates {
        set iterm [lindex $item 0]
        $iterm connect $gate_net
        set gate [$iterm getInst]
        set gated [[$gate findITerm GCLK] getNet]
        lappend tree_nets $gated
        set registers {}
        foreach load [$gated getITerms] {
          if {[$load isInputSignal]} {
            lappend registers "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
        dict set groups [$gate getName] [list $band $iterm $registers]
      }
    }

    if {[llength $piece_flops]} {
      set flop_net [add_buffer flops_$name $clock_trunk_buffer {*}[mean_point $piece_flops] $feed]
      lappend tree_nets $flop_net
      set registers {}
      foreach item $piece_flops {
        set iterm [lindex $item 0]
        $iterm connect $flop_net
        lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      dict set groups flops_$name [list $band [[$block findInst clkbuf_flops_$name] findITerm A] $registers]
    }
    incr segment
  }
}

# APB CLOCK
# pclk meets a buffer at its pin, as every switching port does. That buffer's net feeds the clock
# gate and a buffer at the middle of the flops, each with a tree of its own.
set apb_port [$block findBTerm pclk]
set apb_loads [[$apb_port getNet] getITerms]
set pin_box [$apb_port getBBox]
set apb_net [add_buffer port_pclk $clock_trunk_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {$core_margin_y + 5.0}] [$apb_port getNet]]
foreach iterm $apb_loads {
  $iterm disconnect
  $iterm connect $apb_net
}
set apb_flops {}
foreach iterm [$apb_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    lappend tree_nets $gated
    set registers {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lappend registers "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    dict set groups [$inst getName] [list pclk $iterm $registers]
  } else {
    lappend apb_flops $iterm
  }
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $apb_flops {
  lassign [centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set registers {}
foreach iterm $apb_flops {
  $iterm disconnect
  lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set apb_flop_net [add_buffer flops_pclk $clock_trunk_buffer [expr {$sum_x / [llength $apb_flops]}] [expr {$sum_y / [llength $apb_flops]}] $apb_net]
foreach iterm $apb_flops {
  $iterm connect $apb_flop_net
}
lappend tree_nets $apb_flop_net
dict set groups flops_pclk [list pclk [[$block findInst clkbuf_flops_pclk] findITerm A] $registers]

# TREES
# Only the listed nets get a tree, so the hand-built buffers above stay as placed.
set names {}
foreach net $tree_nets {
  lappend names [$net getName]
}
# The names go over as one plain string, since the tree builder splits it at spaces itself.
clock_tree_synthesis -clk_nets [join $names] -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer

# The tree builder's buffers join the band they stand in, or else the nearest.
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || $inst in $placed_buffers} {
    continue
  }
  set band [band_at {*}[centre $inst]]
  if {$band ne ""} {
    [$block findGroup $band] addInst $inst
  } else {
    place_in_band $inst [$block getRegions]
  }
}

# FANOUT
# The tree builder leaves up to 32 loads on the root net of a compact tree, over Liberty's limit.
# Such a net's loads are split, in order of x, among buffers that take cts_cluster_size at most.
set split_count 0
proc split_loads {net} {
  global cts_cluster_size cts_buffers split_count
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[centre $iterm]]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} {
    return
  }
  set loads [lsort -real -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
    set chunk [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $chunk {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    foreach load $chunk {
      [lindex $load 0] disconnect
    }
    set split [add_buffer split_$split_count [lindex $cts_buffers end] [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}] $net]
    incr split_count
    foreach load $chunk {
      [lindex $load 0] connect $split
    }
  }
  split_loads $net
}

# A leaf net of sparse flops can reach over a thousand um, and its far registers then see a slow
# edge. Its loads are cut, in order of x, into pieces no wider or taller than clock_leaf_span, and
# each piece gets a buffer of its own. A net that drives tree buffers is no leaf, but one that
# drives clock gates is. Copies of the leaf's own buffer at the pieces were tried instead, and
# their long input wires spread the arrivals further.
proc split_span {net} {
  global clock_leaf_span cts_buffers split_count
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK" &&
          ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        return
      }
    }
    lappend loads [list $iterm {*}[centre $iterm]]
  }
  set pieces {}
  set piece {}
  foreach load [lsort -real -index 1 $loads] {
    if {[llength $piece]} {
      set xs [lmap item [concat $piece [list $load]] {lindex $item 1}]
      set ys [lmap item [concat $piece [list $load]] {lindex $item 2}]
      if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $clock_leaf_span ||
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $clock_leaf_span} {
        lappend pieces $piece
        set piece {}
      }
    }
    lappend piece $load
  }
  lappend pieces $piece
  if {[llength $pieces] < 2} {
    return
  }
  foreach piece $pieces {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $piece {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
      [lindex $load 0] disconnect
    }
    set split [add_buffer split_$split_count [lindex $cts_buffers end] [expr {$sum_x / [llength $piece]}] [expr {$sum_y / [llength $piece]}] $net]
    incr split_count
    foreach load $piece {
      [lindex $load 0] connect $split
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    split_span $net
    split_loads $net
  }
}
puts "cts: $split_count buffers added where clock nets were too wide or had over $cts_cluster_size loads"

# ARRIVALS
# The late arrival of a rising clock edge at a pin in ns, by corner.
proc arrivals {name} {
  set found {}
  set pin [sta::find_pin $name]
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$edge eq "rise"} {
      dict set found $corner [expr {$time * 1e9}]
    }
  }
  return $found
}

proc spread {names corner} {
  set values {}
  foreach name $names {
    lappend values [dict get [arrivals $name] $corner]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set partition_names {}
foreach iterm $partition_pins {
  lappend partition_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# BALANCE
# The top's registers must arrive with the partitions' registers, whose mean is the pins' mean plus
# the partition's own insertion. The limit holds for every register, so a group is judged by the
# middle of its range. The slowest group of a band sets the delay in front of the band's last arm
# buffer, and every faster group gets pads in front of its own root. An existing chain gives the
# delay of one of its pads, and is left alone within three quarters of a pad, so that it does not
# swing between passes. A new chain counts clock_pad_delay a pad and rounds down, because its first
# pad, driven through a long wire, is slower than the rest.
proc pad_count_for {iterm shift} {
  global clock_pad_delay
  set pads [pad_chain $iterm]
  if {![llength $pads]} {
    return [expr {max(0, int($shift / $clock_pad_delay))}]
  }
  set delay [expr {[dict get [arrivals [pin_name $iterm]] slow] - [dict get [arrivals "[[lindex $pads end] getName]/A"] slow]}]
  set step [expr {$delay / [llength $pads]}]
  if {abs($shift) < 0.75 * $step} {
    return [list 0 $step]
  }
  return [list [expr {max(-[llength $pads], round($shift / $step))}] $step]
}

set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  keep_in_bands
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set target [expr {[lindex [spread $partition_names slow] 1] + [lindex [dict get $part_insertion slow] 1]}]
  set centres {}
  dict for {name group} $groups {
    lassign [spread [lindex $group 2] slow] least mean most
    dict set centres [lindex $group 0] $name [expr {($least + $most) / 2}]
  }

  # Every change is decided before any is made, since the timing goes stale with the first.
  set changes {}
  dict for {band members} $centres {
    set slowest [tcl::mathfunc::max {*}[dict values $members]]
    set fastest [tcl::mathfunc::min {*}[dict values $members]]
    puts [format "cts: pass %d, %s groups from %.3f to %.3f ns" $pass $band $fastest $slowest]
    set goal $slowest
    set common 0.0
    if {$band ne "pclk"} {
      set goal $target
      set arm_end [dict get $arm_ends $band]
      lassign [pad_count_for $arm_end [expr {$goal - $slowest}]] count step
      if {$count != 0} {
        lappend changes [list $arm_end $count]
      }
      if {$step ne ""} {
        set common [expr {$count * $step}]
      } else {
        set common [expr {$count * $clock_pad_delay}]
      }
    }
    dict for {name centre} $members {
      set root [lindex [dict get $groups $name] 1]
      set count [lindex [pad_count_for $root [expr {$goal - $common - $centre}]] 0]
      if {$count != 0} {
        lappend changes [list $root $count]
      }
    }
  }

  set added 0
  set removed 0
  foreach change $changes {
    lassign $change iterm count
    if {$count > 0} {
      add_pads $iterm $count
      incr added $count
    } else {
      remove_pads $iterm [expr {-$count}]
      incr removed [expr {-$count}]
    }
  }
  puts [format "cts: balance pass %d, target %.3f ns, %d pads added, %d removed" $pass $target $added $removed]
  if {![llength $changes]} {
    break
  }
}

# Every cell of the tree stays where the balance was measured, so repair places around it.
keep_in_bands
detailed_placement
set clock_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr clock_cells
      break
    }
  }
}
puts "cts: $clock_cells clock cells fixed"

# Supplies are joined before the buffers become do-not-touch, since global_connect skips such cells.
global_connect
set_dont_touch [get_cells clkbuf_*]

# RESET DISTRIBUTION
# The partitions' rst_n pins lie on the die's west and east sides, up to 3.5 mm from the reset
# driver in the south band. Repair's tree reached them through its last fanout buffers and missed
# their recovery time by 0.5 ns (runs/011), so each side gets a chain of its own: along the south
# band, then up the west or east band past both pins.
proc reset_buffer {tag x y net} {
  global block dbu reset_buffer_cell
  set cell [[ord::get_db] findMaster $reset_buffer_cell]
  set inst [odb::dbInst_create $block $cell rstbuf_$tag]
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2.0)}] [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set band [band_at $x $y]
  if {$band ne ""} {
    [$block findGroup $band] addInst $inst
  }
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block rstnet_$tag]
  [$inst findITerm X] connect $output
  return $output
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set reset_pins {}
foreach {name place} $partition_places {
  dict set reset_pins $name [[$block findInst $name] findITerm rst_n]
}
set reset_root [[dict get $reset_pins u_part0] getNet]
while {1} {
  set driver [net_driver $reset_root]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set reset_root [[[$driver getInst] findITerm A] getNet]
}
lassign [centre [$driver getInst]] root_x root_y
puts "cts: reset chains start at [[$driver getInst] getName] ($root_x, $root_y)"

# Buffers left driving nothing go, back up to the root.
set stale {}
dict for {name iterm} $reset_pins {
  lappend stale [$iterm getNet]
  $iterm disconnect
}
while {[llength $stale]} {
  set net [lindex $stale 0]
  set stale [lrange $stale 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [net_driver $net]
  if {$loads || $driver eq "" || $net eq $reset_root} {
    continue
  }
  set inst [$driver getInst]
  lappend stale [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set reset_cells {}
foreach {side lower upper} {west u_part0 u_part2 east u_part1 u_part3} {
  set x [band_middle $side x]
  set lower_y [lindex [centre [dict get $reset_pins $lower]] 1]
  set upper_y [lindex [centre [dict get $reset_pins $upper]] 1]
  set net $reset_root
  set index 0
  foreach {leg pin} [list [list [list $root_x $root_y] [list $x $root_y] [list $x $lower_y]] $lower \
      [list [list $x $lower_y] [list $x $upper_y]] $upper] {
    foreach point [steps $leg $reset_spacing] {
      set net [reset_buffer ${side}_$index {*}$point $net]
      lappend reset_cells rstbuf_${side}_$index
      incr index
    }
    [dict get $reset_pins $pin] connect $net
  }
}
puts "cts: [llength $reset_cells] reset chain buffers"

# LONG NETS
plan_repeaters $repeater_buffer $repeater_spacing $repeater_min_length
keep_in_bands
detailed_placement
# Crossings left by placement's repair go round the partitions before this stage's repair.
detour_crossings $repeater_buffer
detailed_placement
global_connect
set_dont_touch [get_cells rstbuf_*]

# REPAIR
# Port budgets follow the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc flow/sdc/rake_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone" -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

join_bands
detailed_placement
buffer_bare_ports $port_buffer
optimize_mirroring
check_placement -verbose
global_connect
set_dont_touch $clock_gates

# REPORTS
estimate_parasitics -placement
set report [file rootname $output].rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  puts $channel [format "%-5s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

set top_registers {}
set apb_registers {}
dict for {name group} $groups {
  if {[lindex $group 0] eq "pclk"} {
    lappend apb_registers {*}[lindex $group 2]
  } else {
    lappend top_registers {*}[lindex $group 2]
  }
}
foreach corner $::env(CORNERS) {
  puts $channel "\n$corner corner, late clock arrivals in ns"
  foreach name $partition_names {
    puts $channel [format "  %-14s %6.3f" $name [dict get [arrivals $name] $corner]]
  }
  lassign [spread $partition_names $corner] earliest pins_mean latest
  lassign [dict get $part_insertion $corner] inside_min inside_mean inside_max
  set partition_mean [expr {$pins_mean + $inside_mean}]
  puts $channel [format "  partition registers: insertion up to %.3f, skew %.3f, mean %.3f" \
    [expr {$latest + $inside_max}] [expr {$latest + $inside_max - $earliest - $inside_min}] $partition_mean]
  lassign [spread $top_registers $corner] least mean most
  puts $channel [format "  top clk registers: min %.3f mean %.3f max %.3f, off the partitions' mean by %+.3f to %+.3f" \
    $least $mean $most [expr {$least - $partition_mean}] [expr {$most - $partition_mean}]]
  lassign [spread $apb_registers $corner] least mean most
  puts $channel [format "  top pclk registers: min %.3f mean %.3f max %.3f" $least $mean $most]
  dict for {name group} $groups {
    puts $channel [format "    %-40s %4d registers, mean %.3f" $name [llength [lindex $group 2]] [lindex [spread [lindex $group 2] $corner] 1]]
  }
}
set pads 0
foreach inst [$block getInsts] {
  if {[string match clkpad_* [$inst getName]]} {
    incr pads
  }
}
puts $channel "\nclock cells $clock_cells, of which [llength $placed_buffers] placed by script and $pads pads"
set crowded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $cts_cluster_size} {
    incr crowded
  }
}
puts $channel "clock nets with more than $cts_cluster_size loads: $crowded"
puts $channel [band_utilisation]
close $channel

report_checks -path_delay max -scene slow -format full_clock_expanded >> $report
report_checks -path_delay min -scene fast -format full_clock_expanded >> $report
report_design_area

write_db $output
