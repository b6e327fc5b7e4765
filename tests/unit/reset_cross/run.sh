#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
build=${2:-$root/build/unit_reset_cross}
jobs=4

if [ ! -f "$rtl/top/rake_top_reset.sv" ]; then
  echo "FAIL: no RTL in $rtl"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

for tool in verilator xargs awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# STRUCTURE
# The register list names the handshake registers that this RTL has.
defines=()
if grep -q 'u_core_state_sync' "$rtl/top/rake_top_reset.sv"; then
  defines+=(-DCORE_STATE_SYNC)
fi
if grep -q 'u_core_ready_sync' "$rtl/top/rake_top_reset.sv"; then
  defines+=(-DCORE_READY_SYNC)
fi
if grep -q 'u_link_sync' "$rtl/top/rake_top_reset.sv"; then
  defines+=(-DLINK_SYNC)
fi
if grep -q 'u_idle_sync' "$rtl/top/rake_apb_core.sv"; then
  defines+=(-DIDLE_SYNC)
fi
if grep -Eq 'link_up[[:space:]]*<=' "$rtl/top/rake_apb_core.sv"; then
  defines+=(-DLINK_UP)
fi
if grep -Eq 'link_idle[[:space:]]*<=' "$rtl/top/rake_apb_slave.sv"; then
  defines+=(-DLINK_IDLE)
fi

# A synchroniser that the list does not name would go unprobed.
for name in $(grep -how 'u_[a-z_]*_sync' "$rtl"/top/rake_top_reset.sv "$rtl"/top/rake_apb_*.sv | sort -u); do
  if ! grep -Eq "[(.]$name\.stage," "$root/tests/unit/reset_cross/tb_reset_cross.sv"; then
    echo "FAIL: $name not found in the register list of the bench"
    exit 1
  fi
done

# BUILD
echo "$(verilator --version), RTL $rtl, ${defines[*]}"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
    --top-module tb_reset_cross --Mdir "$build/obj" -o tb_reset_cross \
    "$rtl/common/rake_pkg.sv" \
    "$rtl/common/rake_sync.sv" \
    "$rtl/ihp/rake_clock_gate.sv" \
    "$rtl"/top/*.sv \
    "$root/tests/unit/top/sg13g2_slgcp_1.sv" \
    "$root/tests/unit/top/rake_part_stub.sv" \
    "$root/tests/unit/reset_cross/tb_reset_cross.sv" > "$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  echo "FAIL: compile error, see $build/compile.log"
  exit 1
fi
bench=$build/obj/tb_reset_cross
built=$(date +%s)

# VARIANTS
# scenario, edge after the anchor, clk phase against pclk (ps), reset pulse (ps)
variants() {
  for phase in 0 3300 6700; do
    for pulse in 100000 3000 12000; do
      for edge in 1 2 3; do
        echo "core_reset_setup $edge $phase $pulse"
      done
      for edge in 3 4 5 6 7 8 9 10 11; do
        echo "core_reset_wait $edge $phase $pulse"
      done
    done
    for pulse in 100000 3000; do
      for edge in 3 4 5 6 7 8 9 10 11 12; do
        echo "core_reset_response $edge $phase $pulse"
      done
    done
    for pulse in 60000 1000; do
      for edge in 1 2 3; do
        echo "apb_reset_setup $edge $phase $pulse"
      done
    done
    for pulse in 60000 1000 4000; do
      for edge in 1 2 3 4 5; do
        echo "apb_reset_target $edge $phase $pulse"
        echo "apb_reset_scratch $edge $phase $pulse"
      done
      for edge in 1 2 3 4 5 6; do
        echo "apb_reset_broadcast $edge $phase $pulse"
      done
    done
  done
}

rm -rf "$build/list" "$build/runs"
mkdir -p "$build/list" "$build/runs"
variants | awk '{ print NR, $0 }' > "$build/variants.txt"
export bench build

# CAPTURE LISTS
xargs -P "$jobs" -L 1 bash -c \
  '"$bench" +scenario=$1 +edge=$2 +phase=$3 +pulse=$4 +list > "$build/list/$0.txt" 2>&1' \
  < "$build/variants.txt"

failed=0
problems=0
: > "$build/masks.txt"
: > "$build/failures.txt"
: > "$build/items.txt"
while read -r id scenario edge phase pulse; do
  list=$build/list/$id.txt
  name="$scenario edge=$edge phase=$phase pulse=$pulse"
  if ! grep -q '^MASKS ' "$list"; then
    echo "FAIL $name: the capture list did not run, see $list"
    echo "$scenario" >> "$build/failures.txt"
    problems=$((problems + 1))
    continue
  fi
  awk -v name="$name" '
    /^EDGE / { slave = $4; core = $6 }
    /^CAPTURE / { registers = registers sep $2 " " $3 "->" $4; sep = ", "; count++ }
    /^ITEM / { items++ }
    /^MASKS / { masks = $2 " " $3 }
    END {
      if (count == 0) registers = "none"
      printf "%s: slave %s core %s, %d registers differ (%d items, %s masks): %s\n", name, slave, core, count, items, masks, registers
    }' "$list"
  if grep -q '^ERROR' "$list"; then
    echo "FAIL $name: $(grep '^ERROR' "$list" | head -1 | cut -d' ' -f2-)"
    echo "$scenario" >> "$build/failures.txt"
    problems=$((problems + 1))
  fi
  items=$(grep -c '^ITEM ' "$list")
  echo "$scenario $items" >> "$build/items.txt"
  grep '^MASK ' "$list" | awk -v id="$id" -v s="$scenario" -v e="$edge" -v p="$phase" -v w="$pulse" \
    '{ mask = $2 == "" ? "-" : $2; print id "_" NR, s, e, p, w, mask }' >> "$build/masks.txt"
done < "$build/variants.txt"

# A scenario that never shows a capture does not exercise anything.
for scenario in $(awk '{ print $2 }' "$build/variants.txt" | sort -u); do
  if ! awk -v s="$scenario" '$1 == s && $2 > 0 { found = 1 } END { exit !found }' "$build/items.txt"; then
    echo "FAIL $scenario: no register differs in any variant"
    echo "$scenario" >> "$build/failures.txt"
    problems=$((problems + 1))
  fi
done

# MASK RUNS
xargs -P "$jobs" -L 1 bash -c \
  '"$bench" +scenario=$1 +edge=$2 +phase=$3 +pulse=$4 +mask=$5 > "$build/runs/$0.txt" 2>&1' \
  < "$build/masks.txt"

runs=0
while read -r id scenario edge phase pulse mask; do
  runs=$((runs + 1))
  result=$(grep -m 1 '^RESULT ' "$build/runs/$id.txt")
  if [ "$result" != "RESULT PASS" ]; then
    reason=${result#RESULT FAIL }
    [ -n "$result" ] || reason="no result, see $build/runs/$id.txt"
    echo "FAIL $scenario edge=$edge phase=$phase pulse=$pulse mask=$mask: $reason"
    echo "$scenario" >> "$build/failures.txt"
    failed=$((failed + 1))
  fi
done < "$build/masks.txt"

# OUTCOMES
while read -r id scenario rest; do
  echo "$scenario $(grep -m 1 '^OUTCOME ' "$build/runs/$id.txt" | cut -d' ' -f2)"
done < "$build/masks.txt" | sort | uniq -c | awk '
  { count[$2] = count[$2] sep[$2] $3 " " $1; sep[$2] = ", " }
  END { for (scenario in count) print scenario " outcomes: " count[scenario] }' | sort

finish=$(date +%s)
echo "build $((built - start)) s, $(wc -l < "$build/variants.txt") capture lists and $runs runs $((finish - built)) s on $jobs jobs"
if [ -s "$build/failures.txt" ]; then
  echo "failing scenarios: $(sort -u "$build/failures.txt" | tr '\n' ' ')"
fi

if [ "$runs" -eq 0 ]; then
  echo "FAIL: 0 runs"
  exit 1
fi
if [ "$failed" -ne 0 ] || [ "$problems" -ne 0 ]; then
  echo "FAIL: $((failed + problems)) of $((runs + problems)) runs"
  exit 1
fi
echo "PASS: $runs runs"
