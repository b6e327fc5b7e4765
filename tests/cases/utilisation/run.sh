#!/usr/bin/env bash
# A Tcl case damages a copy of the top database and a range case asks for a utilisation range the
# partition misses. The check must fail on the item named in the case's first line.
set -uo pipefail
cd "$(dirname "$0")/../../.."
part_database="${1:-build/flow/rake_part/3_place.odb}"
top_database="${2:-build/flow/rake_top/3_place.odb}"
build="${3:-build/checks/utilisation_cases}"

status=0
for case_file in tests/cases/utilisation/*.tcl tests/cases/utilisation/*.range; do
  name=$(basename "${case_file%.*}")
  item=$(sed -n '1s/^# fails: *//p' "$case_file")
  mkdir -p "$build/$name"
  top="$top_database"
  range=""
  if [[ "$case_file" == *.tcl ]]; then
    top="$build/$name/top.odb"
    if ! CASE_TOP_DB="$top_database" CASE_OUT="$build/$name" \
        openroad -exit -no_init -no_splash -threads 1 "$case_file" > "$build/$name/damage.log" 2>&1; then
      echo "utilisation case $name: could not be built, see $build/$name/damage.log"
      status=1
      continue
    fi
  else
    range=$(grep -v '^#' "$case_file")
  fi
  UTIL_PART_DB="$part_database" UTIL_TOP_DB="$top" UTIL_RANGE="$range" \
    openroad -exit -no_init -no_splash -threads 1 scripts/utilisation.tcl > "$build/$name/check.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "utilisation case $name: the bad case passed"
    status=1
  elif grep -q "^FAIL $item:" "$build/$name/check.log"; then
    echo "utilisation case $name: fails as it should"
    grep "^FAIL $item:" "$build/$name/check.log" | sed 's/^/  /'
  else
    echo "utilisation case $name: failed, but not on $item"
    grep '^FAIL' "$build/$name/check.log" | sed 's/^/  /'
    status=1
  fi
done
exit $status
