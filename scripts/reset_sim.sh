#!/bin/sh
# ============================================================================
# reset_sim.sh
# Four-state reset simulation of the RTL in Icarus
# ============================================================================

# RTL_DIR replaces rtl/ and BUILD_DIR replaces build/, for example to run a
# changed copy of the RTL. NETLIST names a gate-level netlist to run instead
# of the RTL.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
netlist=${NETLIST:-}
work=${BUILD_DIR:-$root/build}/reset_sim${netlist:+_netlist}
kit=${FLOW_HOME:?FLOW_HOME must name the ORFS flow directory}/platforms/asap7/verilog
mkdir -p "$work"

# Icarus cannot parse the edge path in the SRAM models' specify blocks, so
# they are read without them.
for ram in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$kit/$ram.v" > "$work/$ram.v"
done

if [ -z "$netlist" ]; then
  # The kit's own cell models give the clock gate. Its dff.v and empty.v are
  # stand-ins for Verilator that repeat cells of these files, so they are left out.
  set -- "$rtl_dir"/*.v "$kit"/stdcell/asap7sc7p5t_*.v
else
  if [ ! -f "$netlist" ]; then
    echo "FAIL $netlist not found"
    echo "0 passed, 1 failed"
    exit 1
  fi

  # The kit has models for RVT only, and the other threshold voltages share
  # their function, so LVT and SLVT cells are read as RVT. Physical cells
  # have no ports and no model.
  sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
    -e '/^\s*(TAPCELL|FILLER|DECAP)\S* \S+ \(\);$/d' \
    "$netlist" > "$work/netlist.v"

  # Every flop and latch output gets 20 ps. The clock tree has no delay in
  # these models, so without it a bit launched at an early leaf would reach
  # a flop on a later leaf in the same time step.
  sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.02) (\2, /' \
    "$kit"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/sequential.v"

  set -- -P aydin_gcm_reset_tb.NETLIST=1 "$work/netlist.v" \
    "$kit"/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
    "$kit"/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    "$kit"/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v \
    "$kit"/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    "$work/sequential.v"
fi

if ! iverilog -g2012 -s aydin_gcm_reset_tb -o "$work/reset_sim.vvp" \
    "$root/tests/reset/aydin_gcm_reset_tb.v" \
    "$@" \
    "$work"/fakeram_256x128.v \
    "$work"/fakeram_256x64.v \
    > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# a run that stops before its closing line counts as a failure
vvp -n "$work/reset_sim.vvp" > "$work/reset_sim.log" 2>&1
grep -v "finish called" "$work/reset_sim.log" | grep -v -E "^[0-9]+ passed, [0-9]+ failed$"
result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/reset_sim.log" | tail -n 1)
if [ -z "$result" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$result"
case "$result" in
  *" 0 failed") exit 0 ;;
  *)            exit 1 ;;
esac
