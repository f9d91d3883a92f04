# ============================================================================
# route_eco.tcl
# Signal wires over clock wires, and leaf clock wires above M5, routed again
# ============================================================================

# Sourced as its own session by the route_fix stage, on the layout that
# route_fix.tcl chose. Two faults of a finished layout are mended here.
#
# The repair's router pass (route_post.tcl) writes the block back without
# the clock wires, which are then encoded again as saved. In T17 two signal
# nets that the pass routed lay over such a clock wire (net35042 over
# clknet_leaf_131_clk_trunk on M4, u_ghash/_2253_ over
# u_ghash/share[2].step_clock_clone_20 on M3): sign-off's routing check
# found both as shorts. Every signal wire that overlaps a clock wire on the
# same layer is found here by geometry, and its net is routed again with
# the clock wires in place.
#
# The leaf pass routes the leaves with M6 and M7 obstructed outside windows
# round the pins of the nets above them, and in T17 one leaf net kept a
# 0.4 um jog on M6 inside such a window (clknet_leaf_69_clk_trunk). With
# guides on M2 to M5 alone the router put the jog on M6 again, so each leaf
# net off its layers is routed again here with M5 as the top routing layer.
#
# The router in a new session routes every net that has guides, so only
# these nets keep guides. The layout is written only if the router ends
# clean, no signal wire then overlaps a clock wire, no leaf net is off its
# layers, and every other net's wire is as it was; otherwise the layout
# goes on unchanged and the verdict says why.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set flow_dir [file dirname [info script]]
set output [file join $::env(RESULTS_DIR) 5_2_route.odb]

# Procedure definitions only, from scripts that also run top-level steps:
# the clock tree's nets and guides (route_guides.tcl) and the check for
# clock wires off their layers (route_post.tcl).
proc source_procs {path} {
  set command ""
  foreach line [split [read [open $path]] \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^\s*proc } $command]} {
        uplevel #0 $command
      }
      set command ""
    }
  }
}
source_procs [file join $flow_dir route_guides.tcl]
source_procs [file join $flow_dir route_post.tcl]
source [file join $flow_dir fixed_wires.tcl]

proc verdict {text} {
  puts "route_eco: $text"
  exit 0
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Boxes on routing layers of a wire, as a flat list of layer and corners:
# its segments and the metal boxes of its vias. The router's patches are
# left out, since the decoder gives them no rectangle.
proc wire_boxes {wire} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      set dx [expr {[$shape xMin] - [$bbox xMin]}]
      set dy [expr {[$shape yMin] - [$bbox yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend boxes [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
      }
    }
  }
  return $boxes
}

# Signal nets with a wire box that overlaps a clock wire's box on the same
# layer: a dict from the signal net's name to its net, and a list of
# findings for the log. Clock boxes are binned by micrometre.
proc clock_overlaps {clock_nets} {
  set block [ord::get_db_block]
  set bin [$block getDbUnitsPerMicron]
  array set index {}
  dict for {name item} $clock_nets {
    set net [lindex $item 0]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach {layer x0 y0 x1 y1} [wire_boxes [$net getWire]] {
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          lappend index($layer,$bx,$by) [list $name $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set nets {}
  set findings {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $clock_nets $name] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach {layer x0 y0 x1 y1} [wire_boxes [$net getWire]] {
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![info exists index($layer,$bx,$by)]} {
            continue
          }
          foreach item $index($layer,$bx,$by) {
            lassign $item clock_name cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
              dict set nets $name $net
              dict set findings "$name $clock_name $layer" \
                [format "%.3f %.3f" [expr {double($x0) / $bin}] [expr {double($y0) / $bin}]]
            }
          }
        }
      }
    }
  }
  return [list $nets $findings]
}

# Guides over a signal net's own box on M2 to M5, with its pins' access on M1
proc signal_guides {net} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [layer $layer_name]
    set via [expr {$layer_name eq "M5" ? $layer : [layer_at [expr {[level $layer] + 1}]]}]
    add_guide $net $layer $via {*}[snapped_box [$net getTermBBox] 1]
  }
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

set clock_nets [clock_tree_nets]
lassign [clock_overlaps $clock_nets] overlap_nets findings
dict for {key place} $findings {
  utl::info FLW 980 "route_eco: signal wire over a clock wire: $key at $place um"
}
set strays [stray_clock_nets $clock_nets]
set leaf_strays {}
foreach {net leaf} $strays {
  if {!$leaf} {
    verdict "unchanged, clock net [$net getName] above the leaves is off M6 and M7, which this stage does not route"
  }
  dict set leaf_strays [$net getName] $net
}
utl::info FLW 981 "route_eco: [dict size $overlap_nets] signal nets over clock wires, [dict size $leaf_strays] leaf clock nets off M2 to M5"
if {![dict size $overlap_nets] && ![dict size $leaf_strays]} {
  verdict "unchanged, nothing to route"
}
set targets [dict merge $overlap_nets $leaf_strays]

# Every other net's wire, to compare after routing. Clock wires are kept as
# operations too, since a router pass can drop fixed wires (T14, T17).
set before {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $targets $name] && [$net getWire] ne "NULL"} {
    dict set before $name [wire_boxes [$net getWire]]
  }
}
set clock_ops {}
dict for {name item} $clock_nets {
  set net [lindex $item 0]
  if {![dict exists $targets $name] && [$net getWire] ne "NULL"} {
    dict set clock_ops $name [wire_ops [$net getWire]]
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  $net clearGuides
}
dict for {name net} $targets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $leaf_strays $name]} {
    own_layer_guides $net 1
  } else {
    signal_guides $net
  }
}
utl::info FLW 982 "route_eco: routing [dict size $targets] nets again: [dict keys $targets]"

set report [file join $::env(REPORTS_DIR) 5_2_route_eco_drc.rpt]
file delete $report
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M5
if {[catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
  verdict "unchanged, the router stopped: $message"
}
if {![file exists $report]} {
  verdict "unchanged, no violation report at $report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $report]]]

# Clock wires that the pass dropped or changed are encoded again as saved
set restored 0
dict for {name ops} $clock_ops {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    encode_wire $net $ops FIXED
    incr restored
  } elseif {[wire_geometry [wire_ops [$net getWire]]] ne [wire_geometry $ops]} {
    odb::dbWire_destroy [$net getWire]
    encode_wire $net $ops FIXED
    incr restored
  }
}
set unrouted {}
dict for {name net} $targets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  } elseif {[dict exists $leaf_strays $name]} {
    fix_wire $net
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $targets $name]} {
    continue
  }
  set boxes [expr {[$net getWire] eq "NULL" ? "" : [wire_boxes [$net getWire]]}]
  if {![dict exists $before $name] && $boxes ne ""} {
    lappend changed $name
  } elseif {[dict exists $before $name] && [dict get $before $name] ne $boxes} {
    lappend changed $name
  }
}
lassign [clock_overlaps $clock_nets] overlap_after findings_after
dict for {key place} $findings_after {
  utl::info FLW 983 "route_eco: after routing, signal wire over a clock wire: $key at $place um"
}
set strays_after [expr {[llength [stray_clock_nets $clock_nets]] / 2}]
utl::info FLW 984 "route_eco: $violations violations, $restored clock wires encoded again, [llength $unrouted] nets unrouted, [llength $changed] other nets changed, [dict size $overlap_after] signal nets over clock wires, $strays_after clock nets off their layers"
if {$violations || [llength $unrouted] || [llength $changed] || [dict size $overlap_after] || $strays_after} {
  verdict "unchanged, the nets did not route clean (changed: [lrange $changed 0 9])"
}
global_connect
orfs_write_db $output
verdict "rerouted [dict size $targets] nets"
