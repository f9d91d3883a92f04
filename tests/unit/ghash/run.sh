#!/bin/sh
# Unit test of ghash_masked: known answers and random vectors, Icarus simulation.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/ghash
mkdir -p "$build"

verilator --lint-only -Wall "$here/lint.vlt" --top-module ghash_masked \
  "$root/rtl/ghash_masked.v" \
  "$root/rtl/ghash_share_step.v" \
  "$root/rtl/ghash_shift.v" \
  "$root/rtl/clock_gate.v" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"

python3 "$here/ghash_vectors.py" "$root/tests/fixtures/gcm_test_cases.txt" "$build/vectors.hex" "${SEED:-1}" 60

iverilog -g2012 -o "$build/sim" \
  "$here/ghash_masked_tb.sv" \
  "$root/rtl/ghash_masked.v" \
  "$root/rtl/ghash_share_step.v" \
  "$root/rtl/ghash_shift.v" \
  "$root/rtl/clock_gate.v" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"

vvp -n "$build/sim" "+vectors=$build/vectors.hex" "$@" | tee "$build/sim.log"
grep -q "^BENCH PASS$" "$build/sim.log"
if grep -q "BENCH FAIL" "$build/sim.log"; then exit 1; fi
