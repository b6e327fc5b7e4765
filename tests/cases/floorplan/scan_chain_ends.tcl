read_db $::env(CASE_IN)/3_place.odb
set block [ord::get_db_block]

# scan_out[0] moves onto the reset synchroniser's first stage.
foreach inst [$block getInsts] {
  if {[string first {u_sync/stage\[0\]} [$inst getName]] >= 0} {
    set first $inst
  }
}
set port [$block findBTerm "scan_out\[0\]"]
$port disconnect
$port connect [[$first findITerm Q] getNet]
puts "case: scan_out\[0\] follows [$first getName]"

write_db $::env(CASE_OUT)/3_place.odb
