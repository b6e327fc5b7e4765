#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
build=${1:-build/cases/reset_cross}

# RTL BEFORE THE MEND
rm -rf "$build/rtl"
mkdir -p "$build"
cp -r rtl "$build/rtl"
cp tests/cases/reset_cross/pre_mend/*.sv "$build/rtl/top/"

tests/unit/reset_cross/run.sh "$build/rtl" "$build/bench" > "$build/bench.log" 2>&1
status=$?
tail -1 "$build/bench.log"

if grep -q '^FAIL: compile error\|^FAIL: .* not found\|^FAIL: no RTL\|did not run' "$build/bench.log"; then
  echo "reset_cross case pre_mend: the bench could not run, see $build/bench.log"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "reset_cross case pre_mend: the bad case passed"
  exit 1
fi

scenarios=$(grep '^FAIL [a-z_]* .* mask=' "$build/bench.log" | cut -d' ' -f2 | sort -u | tr '\n' ' ')
echo "reset_cross case pre_mend: failing scenarios: $scenarios"
for scenario in $scenarios; do
  echo "  $scenario: $(grep -c "^FAIL $scenario .* mask=" "$build/bench.log") failing runs, for example"
  grep -m 1 "^FAIL $scenario .* mask=" "$build/bench.log" | sed 's/^/    /'
done

# Both crossings must be caught, the core reset and the APB reset.
status=0
for case in core_reset apb_reset; do
  if ! echo "$scenarios" | grep -q "${case}_"; then
    echo "reset_cross case pre_mend: no ${case} scenario failed"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "reset_cross case pre_mend: fails as it should"
fi
exit $status
