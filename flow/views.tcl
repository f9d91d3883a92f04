# ============================================================================
# views.tcl
# Hand-off timing view, parasitics and abstract at one corner
# ============================================================================

# Run once for each corner, with CORNERS set to that corner alone: with two
# corners loaded, the fast view takes the slow corner's clock to output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
set corner $::env(CORNERS)

# The top level adds its own drivers, so the view is timed from the
# functional SDC without its driving cells, which would otherwise add their
# delay to every arc.
set source [open $::env(FUNC_SDC) r]
set text [read $source]
close $source
set sdc [file join $::env(VIEW_DIR) func_view_$corner.sdc]
set copy [open $sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc

source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(VIEW_DIR) $::env(DESIGN_NAME)_$corner.spef]

# The model holds the tree's latency, so the source latency stays out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner [file join $::env(VIEW_DIR) $::env(DESIGN_NAME)_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $::env(DESIGN_NAME).lef]
}
