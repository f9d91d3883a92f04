# ============================================================================
# eco.tcl
# Timing and transition repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# One set of extraction rules serves both corners. Each corner reads the
# result, since a single read annotates only one of them.
proc annotate {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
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
remove_fillers
source [file join [file dirname [info script]] fastroute.tcl]
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10
global_route -start_incremental

# Transitions first, then setup, then hold. Buffer removal crashed the
# resizer on a routed database (UnbufferMove, in
# estimateSlewsAfterBufferRemoval), so setup repair only sizes and adds. The
# margins cover the difference between this extraction and sign-off's, and
# hold keeps the 5 ps that flat timing at the top takes.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

# Only new and resized cells may move: the rest are locked while the new
# cells are legalized, and placed again afterwards.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set changed 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
utl::info FLW 920 "eco: $changed cells new or changed, wires of $touched nets removed"

# The routed wires fill the grid more tightly than the first global route's
# estimate did, so the incremental route can end with a little overflow that
# detailed routing resolves.
global_route -end_incremental -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {$touched} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)

annotate
report_state "repaired"
