#!/usr/bin/env bash
# ============================================================================
# eco_json.sh
# Netlist flattened to Yosys JSON with layout instance names
# ============================================================================
# Usage: eco_json.sh NETLIST.v OUT.json
set -euo pipefail
netlist=$1
out=$2
libs=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
script=$(mktemp)
trap 'rm -f "$script"' EXIT

# Cells are read as boxes with pin directions. The slash between levels
# gives the names that the layout database holds.
for file in "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_2*.lib* \
            "$libs"/fakeram_256x128.lib "$libs"/fakeram_256x64.lib; do
  echo "read_liberty -lib -ignore_miss_func $file" >> "$script"
done
cat >> "$script" <<YOSYS
read_verilog $netlist
hierarchy -check -top aydin_gcm
setattr -mod -unset keep_hierarchy
flatten -separator /
write_json $out
YOSYS
yosys -q -s "$script"
