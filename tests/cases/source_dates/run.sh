#!/usr/bin/env bash
# A kept build folder after a checkout laid anew: a stage is built again only when the content of
# its input changed. The cases run in a scratch git checkout with a one-rule makefile.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
git init -q . && git config user.email build@localhost && git config user.name build
mkdir scripts && cp "$root/scripts/source_dates.py" scripts/
echo one > input.txt
cat > Makefile <<'MAKE'
$(if $(shell python3 scripts/source_dates.py && echo ok),,$(error source_dates failed))
build/output.txt: input.txt
	mkdir -p build && cp $< $@ && echo BUILT
MAKE
git add -A && git commit -qm cases
failures=0
expect() {
  name=$1
  wanted=$2
  sleep 1.1
  shift 2
  "$@"
  output=$(make --no-print-directory 2>&1)
  case $output in
    *BUILT*) got=built ;;
    *"up to date"*) got=kept ;;
    *) got="make failed: $output" ;;
  esac
  if [ "$got" = "$wanted" ]; then
    echo "PASS source_dates case $name: $got"
  else
    echo "FAIL source_dates case $name: $got, expected $wanted"
    failures=$((failures + 1))
  fi
}
expect first built true
expect new_date_same_content kept touch input.txt
expect checkout_laid_anew kept bash -c 'rm input.txt && git checkout -q -- input.txt'
# The bad case: a changed content must build again, however old its date.
expect changed_content built bash -c 'echo two > input.txt && touch -d "2000-01-01" input.txt'
expect content_back built git checkout -q -- input.txt
echo "source_dates cases: $failures failures"
exit $((failures ? 1 : 0))
