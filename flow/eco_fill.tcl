# ============================================================================
# eco_fill.tcl
# Fill returned to the ECO's routed layout
# ============================================================================

# ECO_FILLERS lists the lifted fill cells that still fit (eco_route.tcl).
# They return by name and place, and the gaps left are filled by the
# flow's fill cells.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]

set returning [read [open $::env(ECO_FILLERS)]]
foreach item $returning {
  lassign $item name master location orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
utl::info FLW 970 "eco_fill: [llength $returning] fill cells returned"
orfs_write_db $::env(ECO_DB)
