source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

open_stage build/flow/rake_top/2_4_grid.odb flow/sdc/rake_top.sdc
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# Buffers from the timing-driven passes are not kept. They would land on the straight paths across
# the partitions, and repair places its own. The routability mode is off: its estimate counts the
# partitions' closed layers as overflow over 86% of the die, inflates the bands' cells by half and
# stops at an overflow of 0.19, which the legaliser cannot resolve.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
add_channel_regions
join_bands

puts [band_utilisation]
write_db build/flow/rake_top/3_1_global_place.odb
