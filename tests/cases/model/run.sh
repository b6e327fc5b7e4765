#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=${1:-build/model}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module model_selftest -Mdir "$build/obj" -o model_selftest \
  rtl/common/rake_pkg.sv model/rake_model_pkg.sv tests/cases/model/model_selftest.sv

"$build/obj/model_selftest" +case=single
"$build/obj/model_selftest" +case=noisy
"$build/obj/model_selftest" +case=load
"$build/obj/model_selftest" +case=overrun

# A wrong code number must be caught.
if "$build/obj/model_selftest" +case=single +wrong_code; then
  echo "wrong code number was not caught"
  exit 1
fi

# A frame read in time must not count as dropped.
if "$build/obj/model_selftest" +case=overrun +read_early; then
  echo "a frame read in time was taken as dropped"
  exit 1
fi
echo "model self-test passed"
