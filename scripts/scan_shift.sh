#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: scripts/scan_shift.sh BUILD_DIR TOP NETLIST [NETLIST ...]"
  exit 2
fi
folder="$1"
top="$2"
shift 2
netlists=("$@")
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
bench=tests/gate/scan

mkdir -p "$folder"

# CHAINS IN THE NETLIST
python3 "$bench/chains.py" "${netlists[@]}" --top "$top" --plusargs "$folder/chains.args" > "$folder/chains.log" 2>&1
traced=$?
cat "$folder/chains.log"
if [ ! -s "$folder/chains.args" ]; then
  echo "FAIL trace: the netlist could not be read, see $folder/chains.log"
  exit 1
fi

# CELL MODELS
# The kit's flops update Q in zero time, so a flop whose clock passes more buffers than its
# neighbour's would take the new value at the same edge. Their outputs get 1 ns here.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)(buf|not) \((Q|Q_N),/\1\2 #1 (\3,/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$folder/sg13g2_stdcell_delayed.v"
if ! grep -q 'buf #1 (Q,' "$folder/sg13g2_stdcell_delayed.v"; then
  echo "FAIL models: the flop outputs of the kit's models were not found"
  exit 1
fi

# COMPILE
iverilog -g2012 -o "$folder/shift.vvp" -s scan_shift_tb \
  "$bench/scan_shift_tb.sv" "$bench/scan_dut_$top.sv" "${netlists[@]}" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$folder/sg13g2_stdcell_delayed.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$folder/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$folder/shift.vvp" ]; then
  echo "FAIL compile: Icarus could not build the shift bench, see $folder/compile.log"
  grep -E 'error' "$folder/compile.log" | head -10 | sed 's/^/  /'
  exit 1
fi

# SHIFT
vvp -n "$folder/shift.vvp" $(cat "$folder/chains.args") > "$folder/shift.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|scan_shift:)' "$folder/shift.log"
if [ "$status" -ne 0 ] || ! grep -q '^scan_shift:' "$folder/shift.log"; then
  echo "FAIL shift: the simulation ended early, see $folder/shift.log"
  exit 1
fi
if [ "$traced" -ne 0 ] || grep -q '^FAIL' "$folder/shift.log"; then
  exit 1
fi
