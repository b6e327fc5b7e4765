#!/usr/bin/env bash
# Each case damages a copy of the top netlist, and the check must fail on the output the case is named after.
set -uo pipefail
cd "$(dirname "$0")/../../.."
if [ $# -lt 3 ]; then
  echo "usage: tests/cases/xprop/run.sh BUILD_DIR TOP_NETLIST PART_NETLIST"
  exit 2
fi
build="$1"
top="$2"
part="$3"

status=0
for program in tests/cases/xprop/*.py; do
  name=$(basename "$program" .py)
  mkdir -p "$build/$name"
  if ! python3 "$program" "$top" "$build/$name/rake_top.v"; then
    echo "xprop case $name: the damage no longer applies to $top"
    status=1
    continue
  fi
  XPROP_CYCLES=2000 scripts/xprop_sim.sh "$build/$name" "$build/$name/rake_top.v" "$part" > "$build/$name/check.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "xprop case $name: the bad case passed"
    status=1
  elif grep -q "^FAIL $name:" "$build/$name/check.log"; then
    echo "xprop case $name: fails as it should"
    grep "^FAIL $name:" "$build/$name/check.log" | sed 's/^/  /'
  else
    echo "xprop case $name: failed, but not on $name"
    grep '^FAIL' "$build/$name/check.log" | sed 's/^/  /'
    status=1
  fi
done
exit $status
