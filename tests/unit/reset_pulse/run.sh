#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
build=${2:-$root/build/unit_reset_pulse}
jobs=4

if [ ! -f "$rtl/top/rake_top.sv" ]; then
  echo "FAIL: no RTL in $rtl"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

for tool in verilator xargs awk seq; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# BUILD
echo "$(verilator --version), RTL $rtl"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_reset_pulse --Mdir "$build/obj" -o tb_reset_pulse \
    "$rtl/common/rake_pkg.sv" \
    "$rtl/common/rake_sync.sv" \
    "$rtl/ihp/rake_clock_gate.sv" \
    "$rtl"/top/*.sv \
    "$root/tests/unit/top/sg13g2_slgcp_1.sv" \
    "$root/tests/unit/top/rake_part_stub.sv" \
    "$root/tests/unit/reset_pulse/tb_reset_pulse.sv" > "$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  echo "FAIL: compile error, see $build/compile.log"
  exit 1
fi
bench=$build/obj/tb_reset_pulse
built=$(date +%s)

# VARIANTS
# One run a line, as plusargs. A single pulse falls after a pclk edge counted from the one that
# sees the setup of the cut access. A second pulse falls a delay after core_up first rises again.
phases="0 835 1669 2504 3339 4173 5008 5843 6677 7512 8347 9181"
few_phases="0 2504 5008 7512"
falls="500 1500 2500 4000 6000 8000 10000"

single() {
  local args=$1 edges_busy=$2 edges_idle=$3 fall pulse phase edge
  for phase in $4; do
    for fall in $5; do
      for pulse in $6; do
        for edge in $edges_busy; do
          echo "+scenario=handshake_busy $args +edge=$edge +fall=$fall +pulse=$pulse +phase=$phase"
        done
        for edge in $edges_idle; do
          echo "+scenario=handshake_idle $args +edge=$edge +fall=$fall +pulse=$pulse +phase=$phase"
        done
      done
    done
  done
}

# After a first pulse of 2 ns the idle flag sets link_up, after one of 100 ns or more the count.
# The long ones step over two pclk periods, so that link_up rises at every offset to pclk and to
# the refused accesses, which take two pclk cycles each.
second() {
  local args=$1 pulse phase delay width
  for phase in $2; do
    for pulse in 2000 100000 105000 110000 115000 120000 125000 130000 135000; do
      for delay in $(seq 0 $4 40000); do
        for width in $3; do
          echo "+scenario=second_pulse $args +edge=0 +fall=500 +pulse=$pulse +phase=$phase +delay=$delay +width=$width"
        done
      done
    done
  done
}

variants() {
  # Cut SCRATCH write
  single "" "0 1 2 3" "0 1 2" "$phases" "$falls" "500 1000 2000 3000 4500 6000 8000 10000 12000 14000"

  # Cut reads and partition accesses
  for access in scratch_read id_read part_write part_read; do
    single "+access=$access" "0 1 2 3" "0 1 2" "$few_phases" "$falls" "500 2000 6000 12000"
  done

  # Second pulse after the core side is up again
  second "" "$phases" "500 1000 3000" 1000
  second "+access=part_write" "0 1669 3339 5008 6677 8347" "1000" 2000

  # Slow pclk, where the idle flag rather than the count ends the core's reset
  single "+pclk=80000" "0 1 2" "0 1" "$few_phases" "$(seq 1000 5000 79000)" "500 2000 8000 16000 32000"
  single "+pclk=120000" "0 1 2" "0 1" "$few_phases" "$(seq 1000 5000 119000)" "500 2000 8000 16000 32000"
  single "+pclk=120000 +access=part_write" "0 1" "" "0 5008" "$(seq 1000 5000 119000)" "500 2000 8000"
}

rm -rf "$build/runs"
mkdir -p "$build/runs"
variants | awk '{ print NR, $0 }' > "$build/variants.txt"
export bench build

# RUNS
xargs -P "$jobs" -L 1 bash -c '"$bench" "$@" > "$build/runs/$0.txt" 2>&1' < "$build/variants.txt"

# RESULTS
# Each failure kind is listed once a run, with the run's arguments. Run the bench again with them
# and +trace to see the handshake.
awk -v runs="$build/runs" -v failures="$build/failures.txt" -v outcomes="$build/outcomes.txt" '
  {
    id = $1
    name = $0
    sub(/^[0-9]+ /, "", name)
    gsub(/ +/, " ", name)
    pclk = 19933
    if (match(name, /\+pclk=[0-9]+/)) {
      pclk = substr(name, RSTART + 6, RLENGTH - 6)
    }
    file = runs "/" id ".txt"
    result = ""
    listed = 0
    delete seen
    while ((getline line < file) > 0) {
      split(line, field, " ")
      if (field[1] == "RESULT" && result == "") {
        result = line
      } else if (field[1] == "FAILURE" && !(field[2] in seen)) {
        seen[field[2]] = 1
        listed = 1
        print substr(line, 9) " | " name > failures
      } else if (field[1] == "OUTCOME") {
        print field[3], pclk, field[9], field[11], name > outcomes
      }
    }
    close(file)
    runs_done++
    if (result != "RESULT PASS") {
      failed++
      if (!listed && result != "") {
        print "other " substr(result, 13) " | " name > failures
      } else if (!listed) {
        print "no_result see " file " | " name > failures
      }
    }
  }
  END {
    printf "" > failures
    printf "" > outcomes
    print runs_done + 0, failed + 0
  }' "$build/variants.txt" > "$build/count.txt"
read -r runs failed < "$build/count.txt"

# SUMMARY
awk '{ count[$1]++ } END { for (answer in count) printf "cut access answered %s in %d runs\n", answer, count[answer] }' \
  "$build/outcomes.txt" | sort
awk '$3 != 0 && (!($2 in latest) || $3 > latest[$2]) { latest[$2] = $3; where[$2] = $0 }
  $3 != 0 && (!($2 in margin) || $4 < margin[$2]) { margin[$2] = $4 }
  END {
    for (pclk in latest) {
      name = where[pclk]
      sub(/^[^ ]+ [^ ]+ [^ ]+ [^ ]+ /, "", name)
      printf "pclk %.3f ns: latest pslverr for an access seen %.1f ns after rst_n rose (%s), least margin to the bound %.1f ns\n",
             pclk / 1000, latest[pclk] / 1000, name, margin[pclk] / 1000
    }
  }' "$build/outcomes.txt" | sort
for kind in $(awk '{ print $1 }' "$build/failures.txt" | sort -u); do
  echo "FAIL $kind: $(grep -c "^$kind " "$build/failures.txt") runs, for example"
  grep -m 1 "^$kind " "$build/failures.txt" | cut -d' ' -f2- | sed 's/^/    /'
done

finish=$(date +%s)
echo "build $((built - start)) s, $runs runs $((finish - built)) s on $jobs jobs"

if [ "$runs" -eq 0 ]; then
  echo "FAIL: 0 runs"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed of $runs runs"
  exit 1
fi
echo "PASS: $runs runs"
