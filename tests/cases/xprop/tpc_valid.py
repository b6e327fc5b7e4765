#!/usr/bin/env python3
"""tpc_valid's flop loses its reset and holds its own output, so it never becomes known."""
import re
import sys

netlist, damaged = sys.argv[1], sys.argv[2]
text = open(netlist).read()
match = re.search(r"sg13g2_\w+ \\tpc_valid\$_DFF\w*\s+\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"case tpc_valid: no tpc_valid flop in {netlist}")
pins = re.sub(r"\.D\([^)]*\)", ".D(tpc_valid)", match.group(1))
pins = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", pins)
open(damaged, "w").write(text[:match.start(1)] + pins + text[match.end(1):])
