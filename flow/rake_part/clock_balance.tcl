proc register_arrivals {registers} {
  set arrivals [dict create]
  foreach name $registers {
    dict set arrivals $name [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  return $arrivals
}

proc median_of {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# LATE GATES
# A delay buffer that the ECO put ahead of a clock gate goes again, nearest the gate first, while the
# gate's registers arrive on average more than half the limit after the median on the routed wires.
# Returns the nets that lost or gained pins.
proc remove_late_delays {registers limit} {
  set block [ord::get_db_block]
  set arrivals [register_arrivals $registers]
  set median [median_of [dict values $arrivals]]
  set gates [dict create]
  dict for {name arrival} $arrivals {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict lappend gates [$inst getName] $name
        break
      }
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  set touched {}
  set removed 0
  dict for {gate names} $gates {
    set clock_pin [[$block findInst $gate] findITerm CLK]
    while {1} {
      set total 0.0
      foreach name $names {
        set total [expr {$total + [get_property [get_pins $name/CLK] arrival_max_rise]}]
      }
      set late [expr {$total / [llength $names] - $median}]
      set driver [[$clock_pin getNet] getFirstOutput]
      if {$late < $limit / 2.0 || $driver eq "NULL" || ![string match *eco_clock_delay_* [[$driver getInst] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      set output [$clock_pin getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      puts [format "clock balance: %s removed, %d registers of %s %.3f ns late" [$buffer getName] [llength $names] $gate $late]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      lappend touched $input
      incr removed
    }
  }
  return $touched
}

# EARLY LEAVES
# A leaf net with a register more than the limit before the median gets one buffer ahead of all its
# loads. Returns the leaf nets.
proc delay_early_leaves {registers limit buffer_cell} {
  set block [ord::get_db_block]
  set arrivals [register_arrivals $registers]
  set median [median_of [dict values $arrivals]]
  set leaves [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival < $median - $limit} {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      dict set leaves [$net getName] $net
    }
  }
  set touched {}
  set index 0
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set buffer "patch_clock_delay_$index"
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    set feed [$driver getNet]
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} {
        set branch [[[$iterm getInst] findITerm X] getNet]
        $branch setSigType CLOCK
        lappend touched $feed $branch
      }
    }
    incr index
  }
  set after [dict values [register_arrivals $registers]]
  puts [format "clock balance: %d early leaf nets delayed; registers from %.3f to %.3f ns, median %.3f" $index \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [median_of $after]]
  return $touched
}

# LATE AND SLOW SINKS
# A register more than the limit after the median hangs behind a leaf that the ECO copied, far from
# its tree, and a buffer beside a register for its slow edge, fed from the same leaf, made it later
# still (run 017: act_user[0] of finger 2 at 3.254 ns and u_samp's write_count at 2.95 to 3.07 ns,
# against a median of 2.634 ns at slow on the routed wires). The late registers, and those named in
# slow, are taken leaf by leaf, in groups of at most fanout within span um. Each group gets a
# buffer at its centre, fed from the nearest net up its own tree, below its clock gate, that has room
# for one more load and at which the buffer's estimated delay keeps the group within half the limit
# of the median. A leaf buffer left driving nothing goes, back up the tree. A first build grouped
# only by leaf, and one buffer for three registers up to 300 um apart left act_user[0] of finger 2
# 0.10 ns short of hold at fast, since the repair saw the new net without its wire. Returns the nets that
# lost or gained pins, and the registers' clock pins.
proc pull_sinks {registers slow limit buffer_cell buffer_delay fanout span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [register_arrivals $registers]
  set median [median_of [dict values $arrivals]]
  set leaves [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival > $median + $limit || $name in $slow} {
      set iterm [[$block findInst $name] findITerm CLK]
      lassign [$iterm getAvgXY] found x y
      dict lappend leaves [[$iterm getNet] getName] [list $iterm $x $y $name]
    }
  }
  set touched {}
  set pins {}
  set index 0
  set added [dict create]
  dict for {leaf_name members} $leaves {
    set leaf [$block findNet $leaf_name]
    # Groups of at most fanout, in order of x, no wider or taller than span.
    set groups {}
    set group {}
    foreach member [lsort -real -index 1 $members] {
      if {[llength $group]} {
        set xs [lmap item [concat $group [list $member]] {lindex $item 1}]
        set ys [lmap item [concat $group [list $member]] {lindex $item 2}]
        if {[llength $group] >= $fanout ||
            [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span * $dbu ||
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span * $dbu} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $member
    }
    lappend groups $group
    foreach group $groups {
      set latest 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        set latest [expr {max($latest, [dict get $arrivals [lindex $member 3]])}]
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      # Candidates: the input nets of the buffers up the tree, nearest first.
      set feed ""
      set net $leaf
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          break
        }
        set input [$inst findITerm A]
        set net [$input getNet]
        set loads [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        set at [get_property [get_pins [$input getName]] arrival_max_rise]
        if {$at + $buffer_delay <= $median + $limit / 2.0 && $loads < $fanout} {
          set feed $net
          break
        }
      }
      if {$feed eq ""} {
        puts [format "clock balance: %d registers on %s up to %+.3f ns, no net up their tree is early enough with room" \
          [llength $group] $leaf_name [expr {$latest - $median}]]
        continue
      }
      dict incr added [$feed getName]
      set buffer "patch_clock_sink_$index"
      set cell [[ord::get_db] findMaster $buffer_cell]
      set inst [odb::dbInst_create $block $cell $buffer]
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $inst setLocation [expr {round($x - [$cell getWidth] / 2.0)}] [expr {round($y - [$cell getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${buffer}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect $feed
      [$inst findITerm X] connect $output
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
        lappend pins [get_pins [lindex $member 3]/CLK]
      }
      lappend touched $feed $output
      puts [format "clock balance: %d registers on %s up to %+.3f ns, now fed from %s" [llength $group] $leaf_name \
        [expr {$latest - $median}] [$feed getName]]
      incr index
    }
    # The leaf keeps its other loads; a buffer that then drives nothing goes, back up the tree.
    set net $leaf
    while {1} {
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      if {$loads || $driver eq "NULL"} {
        lappend touched $net
        break
      }
      set dead [$driver getInst]
      set dead_net $net
      set net [[$dead findITerm A] getNet]
      puts "clock balance: [$dead getName] drove nothing and goes"
      odb::dbInst_destroy $dead
      odb::dbNet_destroy $dead_net
    }
  }
  set after [dict values [register_arrivals $registers]]
  puts [format "clock balance: %d buffers for late or slow registers; registers from %.3f to %.3f ns, median %.3f" $index \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [median_of $after]]
  return [list $touched $pins]
}
