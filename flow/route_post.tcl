# ============================================================================
# route_post.tcl
# Repair on the extracted layout inside the routing session
# ============================================================================

# Sourced after detailed routing. The router keeps its state in this session,
# so its second pass routes only the nets that the repair touched. Run from a
# new session on the saved database, the same pass routed the whole design
# again (3.3 million markers at its first iteration in T6's trial).

set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# The routing step sets no cells aside, unlike the flow's repair steps. In
# T7 the repair without this line chose a weak delay cell (HB1xp67) as a
# repeater on a share bank's input, 262 ps of slew and -48.9 ps of setup.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# One set of extraction rules serves both corners. Each corner reads the
# result, since a single read annotates only one of them.
proc annotate {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  puts "route_post: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

define_process_corner -ext_model_index 0 X
annotate
report_state "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental

# Transitions first, then setup, then hold. Buffer removal crashed the
# resizer on a routed database (UnbufferMove, in
# estimateSlewsAfterBufferRemoval), so setup repair only sizes and adds. The
# margins cover the difference between this extraction and sign-off's, and
# hold keeps the 5 ps that flat timing at the top takes.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells may move: the rest are locked while the new
# cells are legalized, and placed again afterwards.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
utl::info FLW 920 "route_post: $changed cells new or changed"

global_route -end_incremental -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {$changed} {
  detailed_route {*}[lreplace $::all_args 1 1 $::env(REPORTS_DIR)/5_route_eco_drc.rpt]
  global_connect
  annotate
  report_state "repaired"
}
