#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/xprop_sim.sh BUILD_DIR NETLIST [NETLIST ...]"
  exit 2
fi
folder="$1"
shift
netlists=("$@")
cycles="${XPROP_CYCLES:-8000}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

mkdir -p "$folder"
for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL sources: $netlist is missing"
    exit 1
  fi
done

# CELL MODELS
# The kit's flops update Q in zero time, so a flop behind a longer clock path would take the new
# value at the same edge. Their outputs get 1 ns here.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)(buf|not) \((Q|Q_N),/\1\2 #1 (\3,/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$folder/sg13g2_stdcell_delayed.v"
if ! grep -q 'buf #1 (Q,' "$folder/sg13g2_stdcell_delayed.v"; then
  echo "FAIL models: the flop outputs of the kit's models were not found"
  exit 1
fi

# COMPILE
# The netlists hold the design; rake_pkg gives the bench its sizes.
iverilog -g2012 -o "$folder/xprop.vvp" -s rake_top_xprop_tb \
  rtl/common/rake_pkg.sv tests/xprop/rake_top_xprop_tb.sv "${netlists[@]}" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$folder/sg13g2_stdcell_delayed.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$folder/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -s "$folder/xprop.vvp" ]; then
  echo "FAIL compile: Icarus could not build the netlists, see $folder/compile.log"
  grep -E 'error' "$folder/compile.log" | sort -u | head -20 | sed 's/^/  /'
  exit 1
fi

# SIMULATE
vvp -n "$folder/xprop.vvp" "+cycles=$cycles" > "$folder/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|NOTE|xprop:)' "$folder/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^xprop:' "$folder/sim.log"; then
  echo "FAIL simulation: vvp ended early, see $folder/sim.log"
  exit 1
fi
if grep -q '^FAIL' "$folder/sim.log"; then
  exit 1
fi
