read_db $::env(CASE_IN)/3_place.odb
set block [ord::get_db_block]

# The sample buffer moved 100 um south, so that it and its halo lie over a strip left to the top.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $origin 0] [expr {[lindex $origin 1] - 100 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] moved 100 um south"
  }
}

write_db $::env(CASE_OUT)/3_place.odb
