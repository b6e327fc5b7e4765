# LIMITS
# Times in ns, from the clocking section of the floorplan document.
set insertion_limit 5.1
set skew_limit 0.7
set spread_limit 0.3
set partitions {u_part0 u_part1 u_part2 u_part3}
set interfaces {samp sym sir tfs rel cfg}

proc is_flop {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && [regexp {^sg13g2_s?df} [$cell name]]}]
}

# CLOCK ARRIVAL PER REGISTER
# A setup check times its capture clock early and a hold check late, so the two path ends of a
# register give its early and late arrival, ideal or propagated, as the timing itself uses them.
proc clock_arrivals {} {
  set arrivals {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set inst [[$end pin] instance]
      if {![is_flop $inst]} {
        continue
      }
      set name [get_full_name $inst]
      set delay [expr {[$end target_clk_delay] * 1e9}]
      if {$side eq "max"} {
        set key early
        set keep min
      } else {
        set key late
        set keep max
      }
      if {[dict exists $arrivals $name $key]} {
        set delay [tcl::mathfunc::$keep $delay [dict get $arrivals $name $key]]
      }
      dict set arrivals $name $key $delay
    }
  }
  return $arrivals
}

# Midway between early and late, where only one of them is timed that one.
proc middle {times} {
  if {[dict exists $times early] && [dict exists $times late]} {
    return [expr {([dict get $times early] + [dict get $times late]) / 2.0}]
  }
  return [lindex [dict values $times] 0]
}

proc late {times} {
  if {[dict exists $times late]} {
    return [dict get $times late]
  }
  return [dict get $times early]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set arrivals [clock_arrivals]

# INSERTION AND SKEW
set middles {}
set lates {}
foreach partition $partitions {
  set counted 0
  dict for {name times} $arrivals {
    if {[string match "$partition/*" $name]} {
      lappend middles [middle $times]
      lappend lates [late $times]
      incr counted
    }
  }
  set registers 0
  foreach pin [all_registers -clock_pins] {
    if {[string match "$partition/*" [get_full_name $pin]] && [is_flop [$pin instance]]} {
      incr registers
    }
  }
  verdict "registers $partition" [expr {$counted > 0 && $counted >= 0.95 * $registers}] \
    "$counted of $registers flops have a timed clock arrival"
}
if {[llength $middles]} {
  set earliest [tcl::mathfunc::min {*}$middles]
  set latest [tcl::mathfunc::max {*}$middles]
  set insertion [tcl::mathfunc::max {*}$lates]
  verdict insertion [expr {$insertion <= $insertion_limit}] \
    [format "%.3f ns late arrival at the latest partition flop (limit %.1f)" $insertion $insertion_limit]
  verdict skew [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.3f ns over %d partition flops, arrival min %.3f max %.3f mean %.3f ns (limit %.1f)" \
      [expr {$latest - $earliest}] [llength $middles] $earliest $latest [mean $middles] $skew_limit]
} else {
  verdict skew 0 "no partition flop has a timed clock arrival"
}

# PORT REGISTERS
# Flops reached from a partition pin through wires, buffers and inverters only, on either side of it.
proc port_flops {hierarchical_pin partition} {
  set found {}
  set frontier {}
  set pins [$hierarchical_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf]} {
      lappend frontier $pin
    }
  }
  $pins finish
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier pin]
    set label [get_full_name $pin]
    if {[dict exists $seen $label]} {
      continue
    }
    dict set seen $label 1
    set inst [$pin instance]
    if {[is_flop $inst]} {
      set name [get_full_name $inst]
      set side [expr {[string match "$partition/*" $name] ? "inside" : "outside"}]
      dict set found $name $side
      continue
    }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      continue
    }
    # Through the buffer, away from the partition pin
    set other_pins [$inst pin_iterator]
    while {[$other_pins has_next]} {
      set other [$other_pins next]
      if {$other eq $pin || [$other is_pwr_gnd]} {
        continue
      }
      set net_pins [$other connected_pin_iterator]
      while {[$net_pins has_next]} {
        set next [$net_pins next]
        if {[$next is_leaf] && [$next instance] ne $inst} {
          lappend frontier $next
        }
      }
      $net_pins finish
    }
    $other_pins finish
  }
  return $found
}

set unmatched 0
foreach partition $partitions {
  set groups {}
  foreach interface $interfaces {
    dict set groups $interface inside {}
    dict set groups $interface outside {}
  }
  foreach hierarchical_pin [get_pins $partition/*] {
    set port [$hierarchical_pin port_name]
    set interface [lindex [split $port _] 0]
    if {$interface ni $interfaces} {
      continue
    }
    set flops [port_flops $hierarchical_pin $partition]
    if {![dict size $flops]} {
      incr unmatched
    }
    dict for {name side} $flops {
      set names [dict get $groups $interface $side]
      if {[dict exists $arrivals $name] && $name ni $names} {
        dict set groups $interface $side [linsert $names end $name]
      }
    }
  }
  foreach interface $interfaces {
    foreach side {inside outside} {
      set names [dict get $groups $interface $side]
      if {![llength $names]} {
        verdict "spread $partition $interface $side" 0 "no port flop found"
        continue
      }
      set times [lmap name $names {middle [dict get $arrivals $name]}]
      set centre [mean $times]
      set worst [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $centre)}}]]
      verdict "spread $partition $interface $side" [expr {$worst <= $spread_limit}] \
        [format "%d flops within %.3f ns of their mean %.3f ns (limit %.1f)" [llength $names] $worst $centre $spread_limit]
    }
  }
}
puts "NOTE ports: $unmatched partition pins reach no flop through buffers alone"
