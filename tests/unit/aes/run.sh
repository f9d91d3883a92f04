#!/bin/bash
# ============================================================================
# run.sh
# Unit tests of the masked AES datapath
# ============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/aes
mkdir -p "$build"
cd "$root"

failures=0

pass() {
  echo "ok    $1"
}

fail() {
  echo "FAIL  $1 (see $2)"
  failures=$((failures + 1))
}

# a run passes when its log ends in BENCH PASS
bench() {
  local name=$1
  shift
  "$@" > "$build/$name.log" 2>&1
  if grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    pass "$name: $(grep -h "FIGURE\|LANES\|checked" "$build/$name.log" | tr '\n' ' ')"
  else
    fail "$name" "$build/$name.log"
  fi
}

# a run given a bad input must fail
bench_rejects() {
  local name=$1
  shift
  "$@" > "$build/$name.log" 2>&1
  if grep -q "BENCH FAIL" "$build/$name.log"; then
    pass "$name is rejected"
  else
    fail "$name was not rejected" "$build/$name.log"
  fi
}

sbox_sources="rtl/aes_sbox_masked.v rtl/aes_sbox_norm_share.v rtl/aes_sbox_subnorm_share.v
  rtl/aes_sbox_subinverse_share.v rtl/aes_sbox_product_share.v rtl/aes_sbox_in_map.v
  rtl/aes_sbox_out_map.v rtl/aes_gf4_mul.v rtl/aes_gf16_mul.v rtl/clock_gate.v"
aes_sources="$(ls rtl/aes_*.v | tr '\n' ' ') rtl/clock_gate.v rtl/select_register.v"
icg=tests/models/ICGx1_ASAP7_75t_R.v

# ----------------------------------------------------------------------------
# Expected values
# ----------------------------------------------------------------------------

python3 "$here/aes_vectors.py" --out "$build/vectors" --count 256 > "$build/vectors.log" 2>&1 \
  || { cat "$build/vectors.log"; exit 1; }

# ----------------------------------------------------------------------------
# Builds, in the background
# ----------------------------------------------------------------------------

lanes_list="4 5 6 2 3"
for lanes in $lanes_list; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module aes_masked_tb -GLANES=$lanes -DVECTOR_DIR=\"$build/vectors\" \
    --Mdir "$build/obj_lanes$lanes" -o tb -j 3 \
    "$here/aes_masked_tb.sv" $aes_sources $icg > "$build/build_lanes$lanes.log" 2>&1 &
done

# ----------------------------------------------------------------------------
# S-box lane
# ----------------------------------------------------------------------------

iverilog -g2012 -DVECTOR_DIR=\"$build/vectors\" -o "$build/sbox.vvp" \
  "$here/aes_sbox_masked_tb.sv" $sbox_sources $icg > "$build/sbox_build.log" 2>&1 \
  || fail "S-box build" "$build/sbox_build.log"
bench sbox_exhaustive vvp -n "$build/sbox.vvp"
bench_rejects sbox_wrong_expected vvp -n "$build/sbox.vvp" +corrupt=300
bench_rejects sbox_without_masks vvp -n "$build/sbox.vvp" +zero_masks

# ----------------------------------------------------------------------------
# Share separation
# ----------------------------------------------------------------------------

cones() {
  local name=$1
  local script=$2
  shift 2
  env "$@" ICG_MODEL=$icg yosys -q -c "$script" > "$build/$name.log" 2>&1
}

if cones sbox_cones "$here/aes_sbox_cones.tcl" SBOX_SOURCES="$sbox_sources" \
   && grep -q "SBOX CONES PASS" "$build/sbox_cones.log"; then
  pass "S-box cones: $(grep "CONES PASS" "$build/sbox_cones.log")"
else
  fail "S-box cones" "$build/sbox_cones.log"
fi

if cones aes_cones "$here/aes_masked_cones.tcl" AES_SOURCES="$aes_sources" \
   && grep -q "AES CONES PASS" "$build/aes_cones.log"; then
  pass "datapath cones: $(grep "CONES PASS" "$build/aes_cones.log")"
else
  fail "datapath cones" "$build/aes_cones.log"
fi

# the same checks on copies wired across shares must fail
sed '/u_norm0 (/,/);/ s/\.a_second (a_share2)/.a_second (a_share0)/' rtl/aes_sbox_masked.v \
  > "$build/crossed_sbox.v"
sed 's/\.in_share1   (lane_in1\[8\*lane +: 8\]),/.in_share1   (lane_in2[8*lane +: 8]),/' \
  rtl/aes_masked.v > "$build/crossed_masked.v"
if cmp -s rtl/aes_sbox_masked.v "$build/crossed_sbox.v" || cmp -s rtl/aes_masked.v "$build/crossed_masked.v"; then
  fail "crossed copies not made" "$build"
else
  if cones sbox_cones_crossed "$here/aes_sbox_cones.tcl" \
     SBOX_SOURCES="${sbox_sources/rtl\/aes_sbox_masked.v/$build/crossed_sbox.v}"; then
    fail "crossed S-box accepted" "$build/sbox_cones_crossed.log"
  else
    pass "crossed S-box is rejected"
  fi
  if cones aes_cones_crossed "$here/aes_masked_cones.tcl" \
     AES_SOURCES="${aes_sources/rtl\/aes_masked.v/$build/crossed_masked.v}"; then
    fail "crossed datapath accepted" "$build/aes_cones_crossed.log"
  else
    pass "crossed datapath is rejected"
  fi
fi

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

for lanes in 4 5 6; do
  if verilator --lint-only -Wall --top-module aes_masked -GLANES=$lanes \
     "$here/aes_lint.vlt" $aes_sources $icg > "$build/lint_lanes$lanes.log" 2>&1; then
    pass "lint LANES=$lanes"
  else
    fail "lint LANES=$lanes" "$build/lint_lanes$lanes.log"
  fi
done

# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------

wait
for lanes in $lanes_list; do
  tb="$build/obj_lanes$lanes/tb"
  if [ ! -x "$tb" ]; then
    fail "build LANES=$lanes" "$build/build_lanes$lanes.log"
    continue
  fi
  bench "aes_lanes${lanes}_stream" "$tb" +stream +count=256
  bench "aes_lanes${lanes}_gaps" "$tb" +count=256
done
bench_rejects aes_wrong_expected "$build/obj_lanes4/tb" +count=16 +corrupt=9

if [ $failures -ne 0 ]; then
  echo "AES UNIT FAIL ($failures)"
  exit 1
fi
echo "AES UNIT PASS"
