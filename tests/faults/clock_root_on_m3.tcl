# ============================================================================
# clock_root_on_m3.tcl
# Deliberate test bug: the clock root net rerouted on M3
# ============================================================================

# Run in OpenROAD from the project's root. The net from the clk port to the
# first tree buffer loses its wires for one M3 segment of 30 um from the
# port, which the clock layer check must report as a net above the leaves
# off M6 and M7.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/final.odb"}]
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set net [[$block findBTerm clk] getNet]
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMin] - 2 * $dbu}]

set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y - 30 * $dbu}]
$encoder end

write_db $database
puts "clock_root_on_m3: [$net getName] now one M3 segment of 30 um"
