#!/usr/bin/env bash
# Each case damages the chains of a copy of a stitched database, and the check must fail on the item named in the case's first line.
set -uo pipefail
cd "$(dirname "$0")/../../.."
database="${1:-build/flow/rake_part/3_place.odb}"
build="${2:-build/checks/scan_shift_cases}"
top="${3:-rake_part}"

status=0
for script in tests/cases/scan_shift/*.tcl; do
  name=$(basename "$script" .tcl)
  item=$(sed -n '1s/^# fails: *//p' "$script")
  mkdir -p "$build/$name"
  if ! CASE_DB="$database" CASE_NETLIST="$build/$name/netlist.v" \
      openroad -exit -no_init -no_splash -threads 1 "$script" > "$build/$name/damage.log" 2>&1; then
    echo "scan_shift case $name: could not be built, see $build/$name/damage.log"
    status=1
    continue
  fi
  scripts/scan_shift.sh "$build/$name" "$top" "$build/$name/netlist.v" > "$build/$name/check.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "scan_shift case $name: the bad case passed"
    status=1
  elif grep -q "^FAIL $item" "$build/$name/check.log"; then
    echo "scan_shift case $name: fails as it should"
    grep "^FAIL" "$build/$name/check.log" | head -3 | sed 's/^/  /'
  else
    echo "scan_shift case $name: failed, but not on $item"
    grep '^FAIL' "$build/$name/check.log" | head -3 | sed 's/^/  /'
    status=1
  fi
done
exit $status
