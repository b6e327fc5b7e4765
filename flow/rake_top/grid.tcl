source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

open_stage build/flow/rake_top/2_3_scan.odb flow/sdc/rake_top.sdc

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and TopMetal1 straps serve the bands, and TopMetal2 straps cross the whole die. The
# TopMetal1 pitch gives the narrow west and east bands a pair each.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $band_strap_layer -width $band_strap_width -pitch $band_strap_pitch -offset $band_strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $band_strap_layer]
add_pdn_connect -grid core -layers [list $band_strap_layer $top_strap_layer]

# PARTITION GRID
# The partitions' supply pins are TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -macro -name partitions -cells $partition_master -voltage_domains CORE \
  -halo [list $partition_halo_x $partition_halo_y $partition_halo_x $partition_halo_y] -grid_over_boundary
add_pdn_connect -grid partitions -layers [list TopMetal1 $top_strap_layer]

# Core straps on TopMetal1 would cross the partitions, whose abstract leaves that layer open for
# signals. An obstruction over each partition holds them off while the grid is built.
set block [ord::get_db_block]
set band_strap [[$block getTech] findLayer $band_strap_layer]
set held {}
foreach {name place} $partition_places {
  set box [[$block findInst $name] getBBox]
  lappend held [odb::dbObstruction_create $block $band_strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

# CONNECTIONS
# The check stops the stage if a strap, rail or partition supply pin is left unconnected.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file build/flow/rake_top/2_4_grid_$net.rpt
}

write_db build/flow/rake_top/2_4_grid.odb
