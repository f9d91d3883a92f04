# ============================================================================
# route_extract.tcl
# Extracted transitions of the routed layout
# ============================================================================

# Extraction drops the router's patches from the database, so this session
# writes only the parasitics, never the layout.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "route_extract: [sta::max_slew_violation_count] transition violations, [sta::max_capacitance_violation_count] capacitance violations"
