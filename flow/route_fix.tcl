# ============================================================================
# route_fix.tcl
# Routed layout with a legal placement for the filler step
# ============================================================================

# The filler step needs a legal placement, and a layout that the router
# finished. Up to T8 the repair after routing locked the cells that it
# resized, and T8 left one upsized cell (OR4x1 to OR4x2) over a scan flop,
# which stopped the filler step. Moving it needs its nets routed again, and
# the detailed router in a new session routes the whole design again: in T8
# it reached 3.8 million markers in its first iteration and then crashed
# (checkConnectivity break, segmentation fault). The repair now leaves
# resized cells free, and this stage stays as the guard: where cells
# overlap, or the router stopped on the repaired layout or left violations
# in it (5_2_route_eco_failed.txt, written by route_post.tcl), the layout saved
# before the repair is taken instead, and the repair's work is lost.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set failed_mark [file join $::env(RESULTS_DIR) 5_2_route_eco_failed.txt]
if {[file exists $failed_mark]} {
  utl::warn FLW 931 "route_fix: the router stopped on, or left violations in, the repaired layout ([string trim [read [open $failed_mark]]]), the layout before the repair is taken"
  puts "route_fix: unrepaired"
  exit 0
}

set report [file join $::env(REPORTS_DIR) route_fix_placement.json]
file delete $report
if {[catch {check_placement -verbose -report_file $report}]} {
  set text [read [open $report]]
  set count [llength [regexp -all -inline {"type": "inst"} $text]]
  utl::warn FLW 927 "route_fix: the repaired layout has overlapping cells ($count in the report), the layout before the repair is taken"
  puts "route_fix: unrepaired"
  exit 0
}
utl::info FLW 928 "route_fix: the repaired layout is legal"
puts "route_fix: repaired"
