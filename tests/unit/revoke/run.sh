#!/bin/sh
# ============================================================================
# run.sh
# Key revocation unit testbench run
# ============================================================================

# Icarus, design from RTL_DIR, work folder under UNIT_BUILD
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${UNIT_BUILD:-$root/build/unit}/revoke
mkdir -p "$work"

# The kit models OR a write into the old word, so corrected copies are
# simulated. Their specify blocks are dropped because Icarus cannot parse them.
for size in 256x128 256x64; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^ *specify/,/endspecify/d' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_$size.v" > "$work/fakeram_$size.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$work/fakeram_$size.v"
done

iverilog -g2012 -o "$work/sim" "$root/tests/unit/revoke/revoke_tb.sv" "$rtl"/*.v \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$work/fakeram_256x128.v" "$work/fakeram_256x64.v"

vvp -n "$work/sim" "$@" > "$work/sim.log" 2>&1 || true
tail -n 4 "$work/sim.log"
grep -q "^BENCH PASS$" "$work/sim.log" && ! grep -q "BENCH FAIL" "$work/sim.log"
