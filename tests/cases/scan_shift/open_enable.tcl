# fails: shift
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

# The hundredth flop of chain 2 loses its scan enable, so the netlist still traces but that flop never shifts.
set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set step 0} {$step < 100} {incr step} {
  set scan_data [next_scan_pin $net]
  if {$scan_data eq ""} {
    error "case: chain 2 ends after $step flops"
  }
  set flop [$scan_data getInst]
  set net [[$flop findITerm Q] getNet]
}
[$flop findITerm SCE] disconnect
puts "case: [$flop getName] has an open scan enable"

write_verilog $::env(CASE_NETLIST)
