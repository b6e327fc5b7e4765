# fails: chain
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Every scan data pin is opened, as before stitching.
set opened 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
    incr opened
  }
}
puts "case: $opened scan data pins opened"

write_verilog $::env(CASE_NETLIST)
