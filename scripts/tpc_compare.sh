#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scripts/tpc_compare.sh [--alter] [--out DIR] IHP_PART IHP_TOP SKY130_PART SKY130_TOP" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tpc_compare
alter=0
while [ $# -gt 0 ]; do
  case $1 in
    --alter) alter=1; shift ;;
    --out) out=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 4 ] || usage
for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "tpc_compare: $netlist is missing"; exit 1; }
done
ihp_part=$(realpath "$1")
ihp_top=$(realpath "$2")
sky130_part=$(realpath "$3")
sky130_top=$(realpath "$4")
: "${PDK_ROOT:?PDK_ROOT must point at the installed kits}"

# The whole workload run by default. TPC_WINDOW stops a run that many cycles after the first word.
window=${TPC_WINDOW:-0}
seed=${TPC_SEED:-1}

# Flops start cleared as in the RTL bench. TPC_START=random gives them random start values, different
# in the two netlists, so that a stream that depends on them shows. The bench's own APB check then
# fails at time zero, before the reset has cleared pslverr, and its verdict is left out.
start_values=${TPC_START:-zero}
case $start_values in
  zero) rand_reset=0 ;;
  random) rand_reset=2 ;;
  *) echo "tpc_compare: TPC_START is zero or random"; exit 2 ;;
esac

# Runs of the plain and the altered comparison keep apart, and they share the IHP build.
if [ $alter -eq 1 ]; then
  mode=altered
  sky130_name=altered
else
  mode=compare
  sky130_name=sky130
fi
mkdir -p "$out/$mode/models"
out=$(realpath "$out")
runs=$out/$mode
models=$runs/models

# ALTERED NETLIST
if [ $alter -eq 1 ]; then
  python3 "$root/tests/gate/tpc/alter_gate.py" "$sky130_top" "$runs/rake_top.v"
  sky130_top=$runs/rake_top.v
fi

# CELL MODELS
# Verilator evaluates the kits' register UDPs as blocking updates, so a flop can take the value
# that another flop loads at the same edge. The register cells therefore come from own models
# with nonblocking updates, and the kit files are copied without them.
ihp=$PDK_ROOT/ihp-sg13g2/libs.ref
sky130=$PDK_ROOT/sky130A/libs.ref
python3 "$root/tests/gate/tpc/kit_models.py" --own "$root/tests/gate/tpc/ihp_registers.sv" \
  --kit "$ihp/sg13g2_stdcell/verilog/sg13g2_stdcell.v" --out "$models/sg13g2_stdcell.v" "$ihp_part" "$ihp_top"
python3 "$root/tests/gate/tpc/kit_models.py" --own "$root/tests/gate/tpc/sky130_registers.sv" \
  --kit "$sky130/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" --out "$models/sky130_fd_sc_hd.v" "$sky130_part" "$sky130_top"

# The sky130 SRAM model reports every access unless VERBOSE is cleared.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  "$sky130/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
if ! grep -q 'parameter VERBOSE = 0 ;' "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v"; then
  echo "tpc_compare: VERBOSE is still set in the sky130 SRAM model"
  exit 1
fi

ihp_models=(
  "$root/tests/gate/tpc/ihp_registers.sv"
  "$models/sg13g2_stdcell.v"
  "$ihp/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
sky130_models=(
  "$root/tests/gate/tpc/sky130_registers.sv"
  "$sky130/sky130_fd_sc_hd/verilog/primitives.v"
  "$models/sky130_fd_sc_hd.v"
  "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
)
bench=(
  "$root/rtl/common/rake_pkg.sv"
  "$root/model/rake_model_pkg.sv"
  "$root/tb/rake_tb_pkg.sv"
  "$root/tb/rake_tb.sv"
  "$root/tests/gate/tpc/tpc_bench.sv"
)

# BUILD
# A build is kept while the contents of its inputs and its flags are unchanged. A lock keeps a
# plain and an altered comparison from building the IHP model at the same time.
flags=(
  --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY=
  --x-initial unique --x-assign unique --x-initial-edge
  --cc --main --exe --build -j 4 --output-groups 4 --output-split-cfuncs 1000
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
  --prefix Vtpc_bench -o Vtpc_bench --top-module tpc_bench
)

build() {
  local name=$1
  shift
  local folder=$out/build/$name
  mkdir -p "$folder"
  exec 9> "$folder/lock"
  flock 9
  { for file in "$@" "${bench[@]}"; do md5sum < "$file"; done; printf '%s\n' "${flags[@]}"; } > "$folder/inputs.new"
  if [ -x "$folder/obj/Vtpc_bench" ] && cmp -s "$folder/inputs.new" "$folder/inputs.md5"; then
    echo "tpc_compare: $name build is up to date"
    exec 9>&-
    return
  fi
  rm -rf "$folder/obj"
  local start=$SECONDS
  verilator "${flags[@]}" --Mdir "$folder/obj" "$@" "${bench[@]}" > "$folder/build.log" 2>&1 \
    || { tail -30 "$folder/build.log"; echo "tpc_compare: $name build failed"; exit 1; }
  mv "$folder/inputs.new" "$folder/inputs.md5"
  echo "tpc_compare: $name built in $((SECONDS - start)) s"
  exec 9>&-
}

build ihp "${ihp_models[@]}" "$ihp_part" "$ihp_top"
build "$sky130_name" "${sky130_models[@]}" "$sky130_part" "$sky130_top"

# RUNS
# Both netlists run single-threaded side by side on the same seed.
run() {
  local name=$1
  rm -f "$runs/$name.stream"
  "$out/build/$name/obj/Vtpc_bench" +test=workload +seed="$seed" +verilator+seed+"$seed" \
    +verilator+rand+reset+"$rand_reset" +window="$window" +stream="$runs/$name.stream" > "$runs/$name.log" 2>&1
}

start=$SECONDS
run ihp &
ihp_job=$!
run "$sky130_name" &
sky130_job=$!
status=0
wait $ihp_job || status=1
wait $sky130_job || status=1
echo "tpc_compare: runs took $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  tail -n 5 "$runs/ihp.log" "$runs/$sky130_name.log"
  echo "tpc_compare: a run failed"
  exit 1
fi

# COMPARISON
ihp_stream=$runs/ihp.stream
sky130_stream=$runs/$sky130_name.stream
problems=()
for stream in "$ihp_stream" "$sky130_stream"; do
  grep -q '^last ' "$stream" || problems+=("$stream has no end record")
done
grep -h '^TPC STREAM' "$runs/ihp.log" "$runs/$sky130_name.log" | sed "s/^/tpc_compare: /"

first=$(awk '$1 == "first" { print $2 }' "$ihp_stream")
last=$(awk '$1 == "last" { print $2 }' "$ihp_stream")
if [ "${first:--1}" -lt 0 ]; then
  problems+=("no TPC word came from the IHP netlist")
elif [ $((last - first)) -lt 66560 ]; then
  problems+=("the window covers $((last - first)) cycles, less than a slot")
fi
if ! cmp -s <(grep '^stimulus' "$ihp_stream") <(grep '^stimulus' "$sky130_stream"); then
  problems+=("the two runs saw different stimulus")
fi
for log in "$runs/ihp.log" "$runs/$sky130_name.log"; do
  if [ "$start_values" = random ]; then
    continue
  fi
  if ! grep -q ', 0 bench errors' "$log"; then
    problems+=("$log: $(grep -m 1 '^ERROR' "$log" || echo "no result line")")
  elif [ "$window" -eq 0 ] && ! grep -q '^BENCH PASS' "$log"; then
    problems+=("$log: the bench did not pass")
  fi
done

words=$(grep -c '^word' "$ihp_stream" || true)
if diff <(grep '^word' "$ihp_stream") <(grep '^word' "$sky130_stream") > "$runs/stream.diff"; then
  echo "tpc_compare: $words TPC words identical, edges $first to $last"
else
  differing=$(grep -c '^<' "$runs/stream.diff" || true)
  ihp_word=$(grep -m 1 '^<' "$runs/stream.diff" || echo "< none")
  sky130_word=$(grep -m 1 '^>' "$runs/stream.diff" || echo "> none")
  problems+=("$differing IHP words have no match, the first is '${ihp_word:2}' against '${sky130_word:2}'")
fi

for problem in "${problems[@]}"; do
  echo "tpc_compare: $problem"
done

# An altered netlist counts as caught when its run reached the end and its stream differs.
if [ $alter -eq 1 ]; then
  if [ -s "$runs/stream.diff" ] && grep -q '^last ' "$sky130_stream"; then
    echo "tpc_compare: FAILED AS EXPECTED on the altered netlist"
    exit 0
  fi
  echo "tpc_compare: the altered netlist was not caught"
  exit 1
fi
if [ ${#problems[@]} -ne 0 ]; then
  echo "tpc_compare: FAIL"
  exit 1
fi
echo "tpc_compare: PASS"
