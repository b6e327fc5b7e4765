#!/usr/bin/env python3
"""tpc_valid's flop loses its reset and holds its own output, so it never becomes known.

The flop stands in u_tpc in the final netlist (u_tpc/tpc_valid$_DFF_PN0_) and at the top in
earlier ones; either name is taken. Its data input is tied to its own output net."""
import re
import sys

netlist, damaged = sys.argv[1], sys.argv[2]
text = open(netlist).read()
match = re.search(r"sg13g2_\w+ \\(?:\S*/)?tpc_valid\$_DFF\w*\s+\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"case tpc_valid: no tpc_valid flop in {netlist}")
output = re.search(r"\.Q\(([^)]*)\)", match.group(1))
if not output:
    sys.exit(f"case tpc_valid: the tpc_valid flop in {netlist} has no Q connection")
pins = re.sub(r"\.D\([^)]*\)", lambda _: f".D({output.group(1).strip()})", match.group(1))
pins = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", pins)
open(damaged, "w").write(text[:match.start(1)] + pins + text[match.end(1):])
