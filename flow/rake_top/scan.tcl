source $::env(RAKE_ROOT)/flow/rake_top/load.tcl
source flow/rake_top/clock_settings.tcl

set input [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/rake_top/2_2_pins.odb"}]
open_stage $input flow/sdc/rake_top.sdc

# SWAP
# On IHP scan_replace crashes once the power grid is built, so it runs here.
set_dft_config -max_chains [expr {[llength $scan_chains] / 2}] -clock_mixing no_mix
scan_replace

# SHIFT ENABLE
# The scan data inputs stay open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SCE]
  incr flops
  if {$enable_pin ne "NULL"} {
    incr scan_flops
    $enable_pin connect $enable
  }
}
puts "scan: $scan_flops of $flops flops are scan flops"
if {$scan_flops != $flops} {
  error "scan: [expr {$flops - $scan_flops}] flops have no scan twin"
}

write_db [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/rake_top/2_3_scan.odb"}]
