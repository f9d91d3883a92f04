#!/bin/sh
# ============================================================================
# scan_flush.sh
# Scan shift simulation of the final netlist in Icarus
# ============================================================================

# NETLIST and CHAINS name the gate-level netlist and its chain list, and
# BUILD_DIR replaces build/.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build}
netlist=${NETLIST:-$build/final.v}
chains=${CHAINS:-$build/scan_chains.txt}
work=$build/scan_flush
kit=${FLOW_HOME:?FLOW_HOME must name the ORFS flow directory}/platforms/asap7/verilog
mkdir -p "$work"
rm -f "$work"/*.log

for input in "$netlist" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "FAIL $input not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# The kit has models for RVT only, and the other threshold voltages share
# their function, so LVT and SLVT cells are read as RVT. Physical cells have
# no ports and no model.
sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
  -e '/^\s*(TAPCELL|FILLER|DECAP)\S* \S+ \(\);$/d' \
  "$netlist" > "$work/netlist.v"

# Every flop and latch output gets 20 ps. The clock tree has no delay in
# these models, so without it a bit launched at an early leaf would reach a
# flop on a later leaf in the same time step and skip a stage.
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.02) (\2, /' \
  "$kit"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/sequential.v"

# Icarus cannot parse the edge path in the SRAM models' specify blocks.
for ram in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$kit/$ram.v" > "$work/$ram.v"
done

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# The list is held to the netlist here, and the testbench probes every
# listed flop. Status 3 means findings that leave the simulation possible.
tclsh "$root/tests/scan/scan_chains.tcl" "$chains" "$work/netlist.v" "$work/scan_chains.vh" \
  > "$work/list.log" 2>&1
list_status=$?
cat "$work/list.log"
list_failed=$(grep -c "^FAIL" "$work/list.log")
if [ "$list_status" -ne 0 ] && [ "$list_status" -ne 3 ]; then
  echo "0 passed, $((list_failed > 0 ? list_failed : 1)) failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -s aydin_gcm_scan_tb -I "$work" -o "$work/scan_flush.vvp" \
    "$root/tests/scan/aydin_gcm_scan_tb.v" \
    "$work/netlist.v" \
    "$kit"/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
    "$kit"/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    "$kit"/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v \
    "$kit"/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    "$work/sequential.v" \
    "$work"/fakeram_256x128.v \
    "$work"/fakeram_256x64.v \
    > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log"
  echo "0 passed, $((list_failed + 1)) failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# One run with both clocks aligned and one with ring_clk 2 ns late and 2 ns
# early, side by side. Each skew needs the lockup latch on one side of the
# ring flops.
skews="0 2 -2"
for skew in $skews; do
  vvp -n "$work/scan_flush.vvp" +ring_skew_ns=$skew > "$work/shift_skew$skew.log" 2>&1 &
done
wait

# A run that stops before its closing line counts as a failure. A failing
# position is named by its instance in the list.
passed=0
failed=$list_failed
for skew in $skews; do
  log=$work/shift_skew$skew.log
  echo "== ring_clk skew $skew ns"
  grep -E "^(PASS|FAIL)" "$log" | while read -r line; do
    echo "$line"
    position=$(echo "$line" | sed -n -E 's/^FAIL chain ([0-9]+):.* position ([0-9]+).*/\1 \2/p')
    if [ -n "$position" ]; then
      set -- $position
      awk -v chain="$1" -v position="$2" '
        $1 == "chain" { current = $2 }
        current == chain && $1 == position { gsub(/\\/, "", $2); print "  position " position " is " $2; exit }
      ' "$chains"
    fi
  done
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "FAIL run with skew $skew ns stopped early"
    failed=$((failed + 1))
    continue
  fi
  set -- $result
  passed=$((passed + $1))
  failed=$((failed + $3))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
