#!/usr/bin/env bash
# Each case damages one view in a linked copy of a hand-off folder, and the read-back must fail on
# the item named in the case's first line.
set -uo pipefail
cd "$(dirname "$0")/../../.."
source="$(realpath "${1:-build/handoff}")"
build="${2:-build/handoff_work/cases}"

status=0
for case_file in tests/cases/handoff/*.sh; do
  name=$(basename "$case_file" .sh)
  [ "$name" = run ] && continue
  item=$(sed -n '1s/^# fails: *//p' "$case_file")
  copy="$build/$name/handoff"
  rm -rf "$build/$name"
  mkdir -p "$copy"
  cp -r --symbolic-link "$source/." "$copy/"
  rm -f "$copy/MANIFEST.tsv"

  # A case removes a view's link before it writes the damaged file, so the source stays whole.
  if ! source="$source" copy="$copy" bash -e "$case_file" > "$build/$name/damage.log" 2>&1; then
    echo "handoff case $name: could not be built, see $build/$name/damage.log"
    status=1
    continue
  fi

  scripts/handoff_readback.sh "$copy" "$build/$name/readback" > "$build/$name/check.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "handoff case $name: the bad case passed"
    status=1
  elif grep -q "^FAIL $item[ :]" "$build/$name/check.log"; then
    echo "handoff case $name: fails as it should"
    grep "^FAIL $item[ :]" "$build/$name/check.log" | sed 's/^/  /'
  else
    echo "handoff case $name: failed, but not on $item"
    grep '^FAIL' "$build/$name/check.log" | sed 's/^/  /'
    status=1
  fi
done
exit $status
