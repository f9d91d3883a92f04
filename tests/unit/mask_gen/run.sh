#!/bin/sh
# ============================================================================
# run.sh
# Mask generator unit testbench runs
# ============================================================================

# Icarus, work folder under UNIT_BUILD, design from RTL_DIR
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${UNIT_BUILD:-$root/build/unit}/mask_gen
mkdir -p "$work"

design="$rtl/mask_gen.v $rtl/mask_trivium.v $rtl/clock_gate.v $root/tests/models/ICGx1_ASAP7_75t_R.v"

# random seeds against the bit-serial model, at 640 bits and at the top's 564
for bits in 640 564; do
  verilator --lint-only -Wall "$here/lint.vlt" --top-module mask_gen -GMASK_BITS=$bits $design
  iverilog -g2012 -P mask_gen_tb.MASK_BITS=$bits -o "$work/sim_$bits" \
    "$here/mask_gen_tb.sv" "$rtl/reset_sync.v" $design
  vvp -n "$work/sim_$bits" "$@" > "$work/sim_$bits.log" 2>&1 &
done

# known seed words against the model's vectors
iverilog -g2012 -o "$work/sim_vectors" "$here/mask_vectors_tb.sv" $design
vvp -n "$work/sim_vectors" +port="$root/tests/cases/mask_port.hex" +bus="$root/tests/cases/mask_bus.hex" \
  > "$work/sim_vectors.log" 2>&1 &
wait

status=0
for run in 640 564 vectors; do
  echo "mask_gen $run"
  cat "$work/sim_$run.log"
  if ! grep -q "^BENCH PASS$" "$work/sim_$run.log" || grep -q "BENCH FAIL" "$work/sim_$run.log"; then
    status=1
  fi
done
exit $status
