#!/usr/bin/env bash
# ============================================================================
# test_check_shares.sh
# Shows the share check passing and failing on a known circuit
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."
work=${BUILD_DIR:-build}/check_shares_test
mkdir -p "$work"
python=${PYTHON:-python3}

# the circuit as written holds a register that recombines all three shares
yosys -q -p "read_verilog tests/cases/shares/share_pair.v; synth -flatten -top share_pair; write_json $work/bad.json"
if $python scripts/check_shares.py "$work/bad.json" tests/cases/shares/share_pair_rules.txt > "$work/bad.log"; then
  echo "check_shares test: the recombining register was not found"; exit 1
fi
grep -q "cone of merged.* holds every share of value" "$work/bad.log" || { cat "$work/bad.log"; exit 1; }

# without that register the same circuit passes
yosys -q -p "read_verilog tests/cases/shares/share_pair.v; chparam -set MERGE 0 share_pair; synth -flatten -top share_pair; write_json $work/good.json"
$python scripts/check_shares.py "$work/good.json" tests/cases/shares/share_pair_rules.txt > "$work/good.log" || { cat "$work/good.log"; exit 1; }
# a lockup latch that feeds only the chain is no consumer of a mask
yosys -q -p "read_verilog tests/cases/shares/scan_latch.v; hierarchy -top scan_latch; write_json $work/latch.json"
$python scripts/check_shares.py "$work/latch.json" tests/cases/shares/scan_latch_rules.txt > "$work/latch.log" || { cat "$work/latch.log"; exit 1; }

# one that also feeds a flop's data input is
yosys -q -p "read_verilog tests/cases/shares/scan_latch.v; chparam -set FUNCTIONAL 1 scan_latch; hierarchy -top scan_latch; write_json $work/latch_functional.json"
if $python scripts/check_shares.py "$work/latch_functional.json" tests/cases/shares/scan_latch_rules.txt > "$work/latch_functional.log"; then
  echo "check_shares test: the latch's functional reader was not found"; exit 1
fi
grep -q "mask stream_q reaches 2 consumers" "$work/latch_functional.log" || { cat "$work/latch_functional.log"; exit 1; }
echo "check_shares test: 4 passed, 0 failed"
