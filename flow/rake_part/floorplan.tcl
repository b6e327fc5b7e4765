source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog build/flow/rake_part/1_synth.v
link_design rake_part
read_sdc flow/sdc/rake_part.sdc
set_corner_rc

# ABC's buffers go, and repair after placement puts back what timing needs.
remove_buffers

# OUTLINE
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS
set symbol_buffers {}
set sample_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $symbol_buffer} {
    lappend symbol_buffers [$inst getName]
  } elseif {$master eq $sample_buffer} {
    lappend sample_buffers [$inst getName]
  }
}
set symbol_buffers [lsort -dictionary $symbol_buffers]
if {[llength $symbol_buffers] != 4 || [llength $sample_buffers] != 1} {
  error "floorplan: expected four $symbol_buffer and one $sample_buffer, found [llength $symbol_buffers] and [llength $sample_buffers]"
}

set symbol_master [[ord::get_db] findMaster $symbol_buffer]
set symbol_width [expr {[$symbol_master getWidth] / double($dbu)}]
set symbol_height [expr {[$symbol_master getHeight] / double($dbu)}]
set west_x [expr {$core_left + $macro_end_gap}]
set east_x [expr {$west_x + $symbol_width + $macro_middle_gap}]
set north_y [expr {$core_top - $symbol_height}]

# Each macro has its pins on its bottom edge. The north row keeps R0 and the south row is mirrored (MX),
# so both rows face the band.
lassign $symbol_buffers sym0 sym1 sym2 sym3
place_macro -macro_name $sym0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name $sym1 -location [list $east_x $north_y] -orientation R0
place_macro -macro_name $sym2 -location [list $west_x $core_bottom] -orientation MX
place_macro -macro_name $sym3 -location [list $east_x $core_bottom] -orientation MX

set sample_master [[ord::get_db] findMaster $sample_buffer]
set sample_height [expr {[$sample_master getHeight] / double($dbu)}]
set band_middle [expr {($core_bottom + $core_top) / 2.0}]
place_macro -macro_name [lindex $sample_buffers 0] \
  -location [list [expr {$core_left + $sample_buffer_west}] [expr {$band_middle - $sample_height / 2.0}]] \
  -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# The tie cells follow their loads, one each.
set tie_separation 5.0
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

report_design_area
write_db build/flow/rake_part/2_1_floorplan.odb
