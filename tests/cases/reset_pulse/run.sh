#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
build=${1:-build/cases/reset_pulse}

# RTL BEFORE THE MEND
rm -rf "$build/rtl"
mkdir -p "$build"
cp -r rtl "$build/rtl"
cp tests/cases/reset_pulse/pre_mend/*.sv "$build/rtl/top/"

tests/unit/reset_pulse/run.sh "$build/rtl" "$build/bench" > "$build/bench.log" 2>&1
status=$?
tail -1 "$build/bench.log"

if grep -q '^FAIL: compile error\|^FAIL: .* not found\|^FAIL: no RTL\|^FAIL: 0 runs\|^FAIL no_result' "$build/bench.log"; then
  echo "reset_pulse case pre_mend: the bench could not run, see $build/bench.log"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "reset_pulse case pre_mend: the bad case passed"
  exit 1
fi
grep -A 1 '^FAIL [a-z_]*: [0-9]* runs' "$build/bench.log" | sed 's/^/  /'

# Both symptoms must be caught after a single pulse at the specified pclk: the refused write took
# effect, and a later read got another answer.
status=0
for kind in refused_write wrong_answer; do
  if ! grep -q "^$kind .* | +scenario=handshake_[a-z]* +edge=" "$build/bench/failures.txt"; then
    echo "reset_pulse case pre_mend: no $kind failure after a single pulse"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "reset_pulse case pre_mend: fails as it should"
fi
exit $status
