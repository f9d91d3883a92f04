# ============================================================================
# eco_route.tcl
# Incremental routing, repair and fill of the ECO
# ============================================================================

# Sourced by eco.tcl once the new cells are placed. The detailed router
# routes every net that has guides, and in the first call of a session it
# routes them from scratch, so only the touched nets keep guides. Its second
# call in the session routes only what changed since the first.

set dbu [$block getDbUnitsPerMicron]
set drc_report [file join $::env(REPORTS_DIR) eco_route_drc.rpt]

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A net is touched when its pins differ from the frozen ones or one of its
# cells moved or changed size.
proc touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists ::net_pins($name)] || $::net_pins($name) ne [net_signature $net]} {
      dict set touched $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {$::before($inst_name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        dict set touched $name $net
        break
      }
    }
  }
  return $touched
}

# Guides only on the touched nets. A leaf net of the clock tree gets guides
# over its own box on M2 to M5, as the routing stage gives a detour.
proc guide_touched {touched} {
  set leaves 0
  set clock_nets [clock_tree_nets]
  foreach net [$::block getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net clearGuides
    } elseif {[dict exists $clock_nets [$net getName]]} {
      own_layer_guides $net [lindex [dict get $clock_nets [$net getName]] 1]
      incr leaves
    }
  }
  return $leaves
}

# Guides over a net's own box on the signal layers, with its pins' access
proc box_guides {net} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [layer $layer_name]
    set via [expr {$layer_name eq "M7" ? $layer : [layer_at [expr {[level $layer] + 1}]]}]
    add_guide $net $layer $via {*}[snapped_box [$net getTermBBox] 1]
  }
}

# The router can stop with DRT-1231 on a pin of a net that the patch did
# not touch, beside a new cell. That net's wires go too, it gets guides over
# its own box, and the router runs again.
proc route_touched {label} {
  upvar touched touched
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  for {set attempt 1} {1} {incr attempt} {
    file delete $::drc_report
    if {![catch {detailed_route -output_drc $::drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5} message]} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read [open $log]]]
    set added 0
    foreach {- pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin - inst_name pin_name
      set inst [$::block findInst $inst_name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
      if {$net eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      box_guides $net
      dict set touched [$net getName] $net
      incr added
    }
    utl::warn FLW 971 "eco_route: the router stopped in the $label pass ($message), $added nets without pin access routed again"
    if {!$added || $attempt >= 4} {
      error "eco_route: the router stopped in the $label pass: $message"
    }
  }
  set violations 0
  if {[file exists $::drc_report]} {
    set violations [regexp -all -line {^violation type:} [read [open $::drc_report]]]
  }
  utl::info FLW 964 "eco_route: $label routed, $violations violations left ([elapsed])"
  if {$violations} {
    error "eco_route: the router left $violations violations in $::drc_report"
  }
}

# Each clock wire that the router pass dropped or changed is encoded again
# as it was, fixed. The touched clock nets keep their new wires, fixed.
proc restore_clock_wires {touched} {
  set restored 0
  set changed 0
  dict for {name ops} $::clock_ops {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: clock net $name is gone"
    }
    if {[dict exists $touched $name]} {
      fix_wire $net
      dict set ::clock_ops $name [wire_ops [$net getWire]]
      continue
    }
    if {[$net getWire] eq "NULL"} {
      encode_wire $net $ops FIXED
      incr restored
    } elseif {[wire_geometry [wire_ops [$net getWire]]] ne [wire_geometry $ops]} {
      odb::dbWire_destroy [$net getWire]
      encode_wire $net $ops FIXED
      incr changed
    }
  }
  utl::info FLW 965 "eco_route: [dict size $::clock_ops] clock wires, $restored encoded again, $changed changed and encoded again"
}

proc annotate {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) eco_$label.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "eco_route: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# ----------------------------------------------------------------------------
# First pass
# ----------------------------------------------------------------------------

set touched [touched_nets]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -verbose

# In E1 the router stalled at about 2,800 violations, most of them between
# a new net and a frozen wire on M2 to M4 over the sites that the new cells
# took from the fill. Frozen signal nets whose wires on M1 to M3 lie over a
# new cell are routed again with the patch, with guides over their own box.
# Clock nets keep their fixed wires.
set bloat [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set new_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  for {set bucket [expr {([$box xMin] - $bloat) / 1000}]} {$bucket <= ([$box xMax] + $bloat) / 1000} {incr bucket} {
    dict lappend new_boxes "[$box yMin],$bucket" [list [expr {[$box xMin] - $bloat}] [expr {[$box xMax] + $bloat}]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_nets [clock_tree_nets]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set covered_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name] || [dict exists $clock_nets $name] || [$net getWire] eq "NULL"} {
    continue
  }
  set over 0
  $iterator begin [$net getWire]
  while {!$over && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer_name [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer_name [[$shape getTechLayer] getName]
      }
      if {$layer_name ni {M1 M2 M3}} {
        continue
      }
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      for {set row [expr {([$shape yMin] / $row_height - 1) * $row_height}]} {$row <= [$shape yMax] && !$over} {incr row $row_height} {
        for {set bucket [expr {$x0 / 1000}]} {$bucket <= $x1 / 1000 && !$over} {incr bucket} {
          if {![dict exists $new_boxes "$row,$bucket"]} {
            continue
          }
          foreach span [dict get $new_boxes "$row,$bucket"] {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
              set over 1
              break
            }
          }
        }
      }
      if {$over} {
        break
      }
    }
  }
  if {$over} {
    odb::dbWire_destroy [$net getWire]
    box_guides $net
    dict set touched $name $net
    incr covered_nets
  }
}
utl::info FLW 972 "eco_route: $covered_nets frozen nets over new cells routed again ([elapsed])"

set leaves [guide_touched $touched]
utl::info FLW 966 "eco_route: [dict size $touched] nets touched by the patch, $leaves of them clock nets ([elapsed])"
set ::first_pass_nets [dict keys $touched]

route_touched "patch"
restore_clock_wires $touched

# Extraction drops the router's patches from the wires, so the layout is
# written before each extraction.
orfs_write_db $::env(ECO_ROUTED_DB)

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
annotate "routed"

foreach inst [$block getInsts] {
  set repaired_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists repaired_before($name)] && [$inst getPlacementStatus] in {PLACED FIRM}
      && [lindex $repaired_before($name) 1] eq [[$inst getMaster] getName]} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $locked {
  [lindex $item 0] setPlacementStatus [lindex $item 1]
}

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists repaired_before($name)] || $repaired_before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set repaired [$net getName] $net
      }
    }
  }
}
utl::info FLW 967 "eco_route: the repair touched [dict size $repaired] nets ([elapsed])"

if {[dict size $repaired]} {
  dict for {name net} $repaired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The repair's nets are short, so they take guides over their own boxes
  # in place of a second global route of the whole design.
  guide_touched $repaired
  set clock_nets [clock_tree_nets]
  dict for {name net} $repaired {
    if {![dict exists $clock_nets $name]} {
      box_guides $net
    }
  }
  set touched $repaired
  route_touched "repair"
  set repaired $touched
  restore_clock_wires $repaired
  orfs_write_db $::env(ECO_ROUTED_DB)
}

set report [open $::env(ECO_REPORT) w]
puts $report "cells_added [llength $new_cells]"
puts $report "cells_swept [llength $::removed]"
puts $report "nets_routed_patch [llength $::first_pass_nets]"
puts $report "nets_routed_repair [dict size $repaired]"
close $report

# A lifted fill cell returns unless a cell that is new, moved or resized
# now covers part of its span in the row.
set covered {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set returning {}
foreach item $fillers {
  lassign $item name master location orient x0 y0 x1
  set clash 0
  if {[dict exists $covered $y0]} {
    foreach span [dict get $covered $y0] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        set clash 1
        break
      }
    }
  }
  if {!$clash} {
    lappend returning [lrange $item 0 3]
  }
}
set file [open $::env(ECO_FILLERS) w]
puts $file $returning
close $file
utl::info FLW 968 "eco_route: [llength $returning] of [llength $fillers] fill cells return"

utl::info FLW 969 "eco: done ([elapsed])"
