read_db $::env(CASE_IN)/3_place.odb
set block [ord::get_db_block]

# The link into the tenth flop of chain 2 is cut and tied to its own output.
set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set step 0} {$step < 10} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm Q] getNet]
}
set data [$flop findITerm SCD]
$data disconnect
$data connect [[$flop findITerm Q] getNet]
puts "case: [$flop getName] takes its scan data from its own output"

write_db $::env(CASE_OUT)/3_place.odb
