# ORFS starts each stage in its own folder, and every path below is the project's.
cd $::env(RAKE_ROOT)

# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# STAGES
proc open_stage {db sdc} {
  read_db $db
  read_sdc $sdc
  set_corner_rc
  set_dont_use $::env(DONT_USE_CELLS)
}

# WIRE RC
# Sign-off extracts with the kit's nominal rules and times its slow corner with their capacitance
# times 1.12 and its fast corner times 0.88, at nominal resistance. A block's settings give its own
# nominal capacitance in pF a um: wire_layer_capacitance for each routing layer, and
# wire_signal_capacitance and wire_clock_capacitance over Steiner length for placement.
# Resistances in kohm are the kit's: 0.44 ohm a um on Metal2 to Metal5, the technology LEF's cuts.
# Placement has no cuts, so its wires carry part of them.
set ::rc_corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc set_corner_rc {} {
  foreach corner $::env(CORNERS) {
    set scale [dict get $::rc_corner_capacitance $corner]
    dict for {layer capacitance} $::wire_layer_capacitance {
      set resistance [expr {$layer eq "TopMetal1" ? 1.1E-05 : 4.4E-04}]
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -resistance 0.9E-03 -capacitance [expr {$::wire_signal_capacitance * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.46E-03 -capacitance [expr {$::wire_clock_capacitance * $scale}]
  }
}

# PARASITICS
# One SPEF for each loaded corner from one extraction. adjust_rc scales the extracted values, not
# the last adjusted ones. A SPEF read without -corner would leave the fast corner with the slow
# corner's pin capacitances as well.
proc write_corner_spefs {stem} {
  foreach corner $::env(CORNERS) {
    set scale [dict get $::rc_corner_capacitance $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef ${stem}_$corner.spef
  }
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}

proc read_corner_spefs {stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# AREAS
# Standard cells, macros and core in um2.
proc areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
  return [dict create cells $cells macros $macros core $core]
}

# Standard-cell area over the core that the macros leave.
proc utilisation {} {
  set area [areas]
  return [expr {[dict get $area cells] / ([dict get $area core] - [dict get $area macros])}]
}

# ANTENNA DIODES
# check_antennas sees neither the wires nor the gates inside a hardened block, so a wire that meets
# one is protected at its pin: each such pin keeps a diode, or a driver, that its net joins within
# diode_reach um, where the short wire between them lies on the lowest metals.
set diode_cell sg13g2_antennanp
set diode_reach 25.0

proc pin_protected {iterm} {
  global diode_cell diode_reach
  set net [$iterm getNet]
  set reach [expr {$diode_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$iterm getAvgXY] found x y
  foreach other [$net getITerms] {
    set master [[$other getInst] getMaster]
    if {[$master isBlock] || !([$master getName] eq $diode_cell || [$other isOutputSignal])} {
      continue
    }
    lassign [$other getAvgXY] found other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Signal pins on the near side of a block: its inputs and, with outputs set, the cells its outputs drive.
proc block_edge_pins {outputs} {
  global diode_cell
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {$outputs && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $diode_cell} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

# Gate pins behind the input ports, clocks aside.
proc input_port_pins {} {
  global diode_cell
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master getName] ne $diode_cell} {
        lappend pins $load
      }
    }
  }
  return $pins
}

# A new diode stands on its pin, in the pin's group if it has one, and the legaliser moves it to
# the nearest free site.
proc add_pin_diodes {pins prefix} {
  global diode_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set added 0
  foreach iterm $pins {
    if {[pin_protected $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master "${prefix}_$added"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  puts "add_pin_diodes: $added diodes added for [llength $pins] pins"
  return $added
}

proc unprotected_pins {pins} {
  set bare {}
  foreach iterm $pins {
    if {![pin_protected $iterm]} {
      lappend bare [$iterm getName]
    }
  }
  return $bare
}
