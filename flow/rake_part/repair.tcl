source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

open_stage build/flow/rake_part/3_2_stitch.odb flow/sdc/rake_part.sdc
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# ELECTRICAL
repair_design

# SETUP
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone" -repair_tns 100

write_db build/flow/rake_part/3_3_repair.odb
