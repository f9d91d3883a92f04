# ============================================================================
# route_fix.tcl
# Overlapping cells after the repair, legalized and routed again
# ============================================================================

# The repair after routing locks every cell that was placed before it,
# including the cells that it then resizes, so an upsized cell can be left
# over its neighbour. T8 left one (OR4x1 to OR4x2 over a scan flop by one
# site), which stopped the filler step. The overlapping cells alone are
# legalized here and their nets' wires removed. In a new session the
# detailed router checks and routes the whole design again (T8: 2.4 million
# markers in its first iteration, against 3,035 in the routing session), so
# the stage costs a full routing pass and does nothing when no cell
# overlaps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

set report [file join $::env(REPORTS_DIR) route_fix_placement.json]
file delete $report
set legal [expr {![catch {check_placement -verbose -report_file $report}]}]

set overlapping {}
if {!$legal} {
  set text [read [open $report]]
  foreach {match name} [regexp -all -inline {"type": "inst",\s*"name": "([^"]+)"} $text] {
    set name [string map [list "\\/" "/" "\\\\" "\\"] $name]
    if {$name ni $overlapping} {
      lappend overlapping $name
    }
  }
  if {![llength $overlapping]} {
    error "route_fix: placement check failed with no cell named in $report"
  }
}
utl::info FLW 927 "route_fix: [llength $overlapping] cells overlap"

if {[llength $overlapping]} {
  set free {}
  foreach name $overlapping {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "route_fix: no cell $name"
    }
    lappend free $inst
    set before($name) [$inst getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # every signal net of a moved cell is routed again
  set nets {}
  foreach inst $free {
    if {[$inst getLocation] eq $before([$inst getName])} {
      continue
    }
    utl::info FLW 928 "route_fix: [$inst getName] moved from $before([$inst getName]) to [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 929 "route_fix: [llength $nets] nets routed again"

  set arguments {-verbose 1}
  foreach {variable option} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                             VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend arguments $option $::env($variable)
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt {*}$arguments
  global_connect
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
