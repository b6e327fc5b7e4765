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

# Every path and choice comes from the environment, and one session times one corner in one mode.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {} {
  global failures
  puts "flat_timing: $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]
set ideal [setting FLAT_IDEAL 0]
set sdc [setting FLAT_SDC flow/sdc/rake_top.sdc]
set extra_sdc [setting FLAT_EXTRA_SDC]
set top_netlist [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set part_spef [setting FLAT_PART_SPEF]
set partitions {u_part0 u_part1 u_part2 u_part3}

# FILES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set memory_corner slow_1p08V_125C
  }
  fast {
    set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set memory_corner fast_1p32V_m55C
  }
  default {
    verdict corner 0 "FLAT_CORNER is '$corner', not slow or fast"
    finish
  }
}
set libraries [list $cells]
foreach memory {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
set needed [list $top_netlist $part_netlist $sdc {*}$libraries]
if {!$ideal} {
  lappend needed $top_spef $part_spef
}
if {$extra_sdc ne ""} {
  lappend needed $extra_sdc
}
set missing {}
foreach path $needed {
  if {$path eq "" || ![file readable $path]} {
    lappend missing "'$path'"
  }
}
verdict files [expr {![llength $missing] && $mode in {func shift}}] \
  "mode '$mode', corner $corner, [llength $needed] files, missing: [join $missing {, }]"
if {[llength $missing] || $mode ni {func shift}} {
  finish
}

# LIBRARIES AND NETLISTS
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $part_netlist
if {![link_design rake_top]} {
  verdict link 0 "rake_top could not be linked"
  finish
}
set linked {}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell ne "" && [get_property $cell ref_name] eq "rake_part" && ![$cell is_leaf]} {
    lappend linked $partition
  }
}
verdict link [expr {[llength $linked] == [llength $partitions]}] \
  "[llength $linked] of [llength $partitions] partitions linked to the partition netlist ($linked)"
if {[llength $linked] != [llength $partitions]} {
  finish
}

# PARASITICS
if {$ideal} {
  puts "NOTE parasitics: none read, clocks stay ideal"
} else {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $part_spef
  }
  # Drivers of nets without loads, such as the tree's dummy loads, need no parasitics.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
      if {$pin ne ""} {
        set pin [sta::get_port_pin $pin]
      }
    }
    set loaded [expr {$pin eq ""}]
    if {!$loaded} {
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {[$other is_leaf] && [$other is_load] || [$other is_top_level_port] && ![$other is_driver]} {
          set loaded 1
        }
      }
      $others finish
    }
    if {$loaded} {
      lappend unannotated $name
    }
  }
  verdict parasitics [expr {![llength $unannotated]}] \
    "[llength $unannotated] loaded nets without parasitics after the top and four partition SPEF files [lrange $unannotated 0 2]"
}

# CONSTRAINTS
# With a built tree the sign-off helper that the SDC sources propagates every clock.
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

# SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
verdict "setup $mode $corner" [expr {$setup >= 0.0}] [format "worst slack %.3f ns" $setup]
verdict "hold $mode $corner" [expr {$hold >= 0.0}] [format "worst slack %.3f ns" $hold]
report_checks -path_delay min_max -format end -group_path_count 3

# CLOCKS
source [file join [file dirname [info script]] clock_skew.tcl]

finish
