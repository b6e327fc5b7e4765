source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

set ::clock_tree_built 1
open_stage build/flow/rake_part/5_3_antennas.odb flow/sdc/rake_part.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted as in the final stage. Sign-off's slow corner takes 12% more
# capacitance than this nominal extraction and its fast corner 12% less, so setup repair sees the
# one and hold repair the other. The timer takes extracted values only through a SPEF.
proc extract_scaled {factor} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef build/flow/rake_part/5_4_eco_$factor.spef
  write_spef $spef
  read_spef $spef
}
extract_scaled $eco_late_capacitance

remove_fillers

# PORTS
# Sign-off asks for a buffer between each switching port and the logic behind it. Buffering cannot
# reach a do-not-touch load (RSZ-3006), so the clock gates are free while it runs.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
buffer_ports -inputs -outputs -buffer_cell $eco_port_buffer

# ELECTRICAL AND TIMING
# The sample buffer's read data pins allow 64 fF in the kit's Liberty, which the flow's copy does not
# state. Slow edges are limited well below Liberty's 2.5 ns, since a weak gate on a long wire both
# nears that limit and costs a nanosecond, which repair_timing does not see on a clock gate's enable.
foreach pin [get_pins -hierarchical */B_DOUT*] {
  set_max_capacitance $eco_macro_pin_capacitance $pin
}
set_max_transition $eco_max_slew [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -setup_margin $setup_margin

# CLOCK EDGES
# A leaf buffer that drives a long net leaves its sinks' edges over sign-off's 150 ps at the typical
# corner. The driver of each clock net that carries more than eco_clock_load goes up to the
# strongest size. Capacitance is in fF here.
set strongest [[ord::get_db] findMaster $eco_clock_buffer]
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getTotalCapacitance] < $eco_clock_load} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getMaster] ne $strongest} {
      $inst swapMaster $strongest
      incr resized
    }
  }
}
puts "eco: $resized clock buffers resized to $eco_clock_buffer"

extract_scaled $eco_early_capacitance
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_touch $clock_gates
detailed_placement

# REROUTE
# Rerouting only the touched nets left wires whose ends no longer met their pins (DRT-1010), so every
# signal wire goes and the partition is routed again from a new global route.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires of $removed nets removed"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file build/flow/rake_part/5_4_congestion.rpt

# ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc build/flow/rake_part/5_4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/rake_part/5_4_antennas.rpt
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

write_db build/flow/rake_part/5_4_eco.odb
