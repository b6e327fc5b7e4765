# fails: channel u_part0 u_part1
read_db $::env(CASE_TOP_DB)
set block [ord::get_db_block]

# The east column moves 30 um further east, so the vertical channel grows past its limit.
set shift [expr {30 * [$block getDbUnitsPerMicron]}]
foreach name {u_part1 u_part3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
}
puts "case: u_part1 and u_part3 moved 30 um east"

write_db $::env(CASE_OUT)/top.odb
