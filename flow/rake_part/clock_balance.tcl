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
