#!/usr/bin/env bash
# Each case adds constraints that break one clock figure, and the check must fail on the item named in the case's first line.
# A last case names a partition SPEF that does not exist.
set -uo pipefail
cd "$(dirname "$0")/../../.."
top_netlist="${1:-build/flow/rake_top/1_synth.v}"
part_netlist="${2:-build/flow/rake_part/1_synth.v}"
build="${3:-build/checks/flat_timing_cases}"
top_spef="${4:-}"
part_spef="${5:-}"
mkdir -p "$build"

ideal=0
if [ -z "$top_spef" ]; then
  ideal=1
fi

session() {
  FLAT_CORNER=slow SIGNOFF_MODE=func FLAT_IDEAL=$ideal FLAT_TOP_NETLIST="$top_netlist" FLAT_PART_NETLIST="$part_netlist" \
    FLAT_TOP_SPEF="$top_spef" FLAT_PART_SPEF="$part_spef" "$@" \
    sta -no_init -exit -threads 4 scripts/flat_timing.tcl
}

judge() {
  name=$1
  item=$2
  log=$3
  status=$4
  if [ "$status" -eq 0 ]; then
    echo "flat_timing case $name: the bad case passed"
    return 1
  fi
  if grep -q "^FAIL $item" "$log"; then
    echo "flat_timing case $name: fails as it should"
    grep "^FAIL $item" "$log" | sed 's/^/  /'
    return 0
  fi
  echo "flat_timing case $name: failed, but not on $item"
  grep '^FAIL' "$log" | head -3 | sed 's/^/  /'
  return 1
}

result=0
for constraints in tests/cases/flat_timing/*.sdc; do
  name=$(basename "$constraints" .sdc)
  item=$(sed -n '1s/^# fails: *//p' "$constraints")
  session env FLAT_EXTRA_SDC="$constraints" > "$build/$name.log" 2>&1
  judge "$name" "$item" "$build/$name.log" $? || result=1
done

session env FLAT_IDEAL=0 FLAT_TOP_SPEF="${top_spef:-$top_netlist}" FLAT_PART_SPEF="$build/absent.spef" > "$build/missing_spef.log" 2>&1
judge missing_spef files "$build/missing_spef.log" $? || result=1
exit $result
