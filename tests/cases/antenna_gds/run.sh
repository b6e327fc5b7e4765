#!/usr/bin/env bash
# The bare inverter must fail the strict antenna check, and the same inverter with its diode must pass.
# Given a routed GDS and its top cell, the same GDS with its diodes taken out must fail too.
set -uo pipefail
cd "$(dirname "$0")/../../.."
build="${1:-build/cases/antenna_gds}"
routed="${2:-}"
routed_top="${3:-}"
mkdir -p "$build"

status=0
for variant in bare diode; do
  if ! "${PYTHON_EXE:-python3}" tests/cases/antenna_gds/make_case.py "$build/$variant.gds" "$variant"; then
    echo "FAIL antenna_gds case $variant: the GDS could not be written"
    exit 1
  fi
  scripts/antenna_gds.sh "$build/$variant.gds" antenna_case "$build/$variant" 2 > "$build/$variant.log" 2>&1
  result=$?
  tail -1 "$build/$variant.log"
  if [ "$variant" = bare ] && { [ $result -eq 0 ] || ! grep -q '^FAIL antenna: ' "$build/$variant.log"; }; then
    echo "FAIL antenna_gds case bare: the inverter without a diode was not failed on its antenna"
    status=1
  elif [ "$variant" = diode ] && [ $result -ne 0 ]; then
    echo "FAIL antenna_gds case diode: the inverter with its diode did not pass"
    status=1
  fi
done

# ROUTED GDS WITHOUT DIODES
if [ -n "$routed" ]; then
  if ! "${PYTHON_EXE:-python3}" tests/cases/antenna_gds/strip_diodes.py "$routed" "$build/stripped.gds"; then
    echo "FAIL antenna_gds case stripped: the diodes could not be taken out of $routed"
    exit 1
  fi
  scripts/antenna_gds.sh "$build/stripped.gds" "$routed_top" "$build/stripped" 4 > "$build/stripped.log" 2>&1
  result=$?
  tail -1 "$build/stripped.log"
  if [ $result -eq 0 ] || ! grep -q '^FAIL antenna: ' "$build/stripped.log"; then
    echo "FAIL antenna_gds case stripped: $routed without its diodes was not failed on its antennas"
    status=1
  fi
fi

[ $status -eq 0 ] && echo "PASS antenna_gds cases: bare fails, diode passes${routed:+, $routed without diodes fails}"
exit $status
