source $::env(RAKE_ROOT)/flow/rake_top/load.tcl
source $::env(RAKE_ROOT)/flow/rake_top/diodes.tcl

set ::clock_tree_built 1
open_stage build/flow/rake_top/5_5_eco.odb flow/sdc/rake_top.sdc
set_propagated_clock [all_clocks]

# SUPPLIES
# Fill cells came after the last connection, so their rails join the nets here.
global_connect

# NAMES
# Every port's net carries the port's name in the netlist (see keep_port_net_names).
keep_port_net_names

# OUTPUTS
# They are written before extraction, which drops the router's patches from the wires. The DEF goes
# where the flow's GDS merge expects it, since its layer file counts LEF paths from there.
write_db build/flow/rake_top/6_final.odb
write_verilog build/flow/rake_top/6_final.v
write_sdc build/flow/rake_top/6_final.sdc
write_def $::env(RESULTS_DIR)/6_final.def

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/flow/rake_top/6_final.spef
write_corner_spefs build/flow/rake_top/6_final
# The timer takes extracted values only through a SPEF.
read_corner_spefs build/flow/rake_top/6_final

# REPORTS
set report build/flow/rake_top/6_final.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  puts $channel [format "%-5s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts $channel [band_utilisation]
set bare [unprotected_pins [block_edge_pins 1]]
puts $channel "pins without a diode or driver within $diode_reach um: [llength $bare] [lrange $bare 0 19]"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_checks -path_delay max -scene slow -format full_clock_expanded >> $report
report_checks -path_delay min -scene fast -format full_clock_expanded >> $report
report_design_area
