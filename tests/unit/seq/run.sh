#!/bin/sh
# Sequencer, context and key-load bench (Verilator), built three times: with
# the behavioural models of the cipher and hash at LANES = 4 and 6, and with
# the real masked units at LANES = 4. Each build runs mixed traffic and the
# slot case from two case seeds each, and the 1 KB workload. UNIT_BUILD sets
# the work folder.
set -e
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/seq
work=${UNIT_BUILD:-$root/build/unit}/seq
mkdir -p "$work"
cd "$work"

# The kit model ORs a write into the old word, so a corrected copy is simulated.
sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > fakeram_256x128.v

python3 "$here/seq_cases.py" mixed seq_mixed_1.hex 1
python3 "$here/seq_cases.py" mixed seq_mixed_2.hex 2
python3 "$here/seq_cases.py" slots seq_slots_1.hex 1
python3 "$here/seq_cases.py" slots seq_slots_2.hex 2
python3 "$here/seq_cases.py" workload seq_workload.hex 1

common="$root/rtl/gcm_sequencer.v $(ls "$root"/rtl/gcm_seq_*.v) $root/rtl/gcm_context.v
  $root/rtl/gcm_key_load.v $root/rtl/sram_256x128.v $root/rtl/clock_gate.v
  $root/tests/models/ICGx1_ASAP7_75t_R.v fakeram_256x128.v"

status=0
for units in behaviour behaviour6 real; do
  lanes=4
  if [ $units = real ]; then
    sources="$(ls "$root"/rtl/aes_*.v "$root"/rtl/ghash_*.v) $root/rtl/select_register.v"
    define=-DREAL_UNITS
  else
    sources="$here/aes_behaviour.sv $here/ghash_behaviour.sv"
    define=
    [ $units = behaviour6 ] && lanes=6
  fi
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $define -GLANES=$lanes \
    --top-module seq_tb \
    -Mdir "obj_$units" -o seq_sim "$here/seq_tb.sv" $sources $common > "build_$units.log" 2>&1 \
    || { tail -n 20 "build_$units.log"; exit 1; }
  for run in "+seed=1 +cases=seq_mixed_1.hex" "+seed=2 +cases=seq_mixed_2.hex" \
             "+seed=1 +cases=seq_slots_1.hex" "+seed=2 +cases=seq_slots_2.hex" "+workload"; do
    name=${units}_$(echo "$run" | sed -e 's/.*cases=//' -e 's/\.hex$//' -e 's/^+//')
    "obj_$units/seq_sim" $run > "$name.log" 2>&1 || true
    echo "== $units $run"
    grep -E "^FIGURE|^ERROR" "$name.log" | head -20
    grep -E "TEST (PASS|FAIL)" "$name.log" || echo "no verdict"
    grep -q "TEST PASS" "$name.log" || status=1
  done
done
exit $status
