# ============================================================================
# eco_cells.tcl
# Every instance of a database with its master and place
# ============================================================================

# Run with CELLS_DB and CELLS_LIST set. Fill and tap cells are left out,
# as sign-off's frozen check leaves them out.
read_db $::env(CELLS_DB)
set out [open $::env(CELLS_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  puts $out "[$inst getName] $master [join [$inst getLocation]]"
}
close $out
