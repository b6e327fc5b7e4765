# fails: coverage
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The scan data pin that a net reaches, through buffers on the chain.
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $iterm
    }
    set buffer [[$iterm getInst] findITerm X]
    if {$pin eq "A" && $buffer ne "NULL" && [$buffer getNet] ne "NULL"} {
      set found [next_scan_pin [$buffer getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The second flop of chain 1 takes the first one's scan data, so the chain forks and the first flop leaves it.
set first [next_scan_pin [[$block findBTerm "scan_in\[1\]"] getNet]]
if {$first eq ""} {
  error "case: scan_in\[1\] reaches no scan data pin"
}
set second [next_scan_pin [[[$first getInst] findITerm Q] getNet]]
if {$second eq ""} {
  error "case: the first flop of chain 1 feeds no scan data pin"
}
set net [$first getNet]
$second disconnect
$second connect $net
puts "case: [[$second getInst] getName] follows [$net getName], [[$first getInst] getName] is off the chain"

write_verilog $::env(CASE_NETLIST)
