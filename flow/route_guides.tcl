# ============================================================================
# route_guides.tcl
# Clock route guides moved to their layers before detailed routing
# ============================================================================

# The global router takes its clock layer range for most nets above the
# leaves, yet left some seventy of them on M2 to M5, and it routes the leaves
# with the signals on M2 to M7. Before detailed routing, a clock net's guides
# that run along a wrong layer move to the layer of the same direction: up to
# M6 or M7 above the leaves, down to M4 or M5 on the leaves. Via guides stack
# the moved segments onto their ends, and the guides at the pins stay.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set gcell [$block getGCellTileSize]

proc layer {name} {
  return [[ord::get_db_tech] findLayer $name]
}

proc level {layer} {
  return [$layer getRoutingLevel]
}

proc layer_at {level} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      return $layer
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|CLKBUF|INV|ICG)} [[$inst getMaster] getName]]
}

# The clock gates are the tree's last level. A net that drives a buffer is
# above the last buffer level, whatever else it drives. A buffer or inverter
# whose output drives nothing is a load that the tree builder added for
# balance, not a level: 163 of the 286 nets that T10 took above the leaves
# were last-level buffers' nets with only such a load besides their gates.
proc is_buffer {inst} {
  if {![regexp {^(BUF|CLKBUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Each net of the two trees, by name, with its net and whether it is a leaf
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk ring_clk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $nets [$net getName]]} {
        continue
      }
      set leaf 1
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[is_buffer $inst]} {
          set leaf 0
        }
        if {![is_tree_cell $inst]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
      dict set nets [$net getName] [list $net $leaf]
    }
  }
  return $nets
}

set nets [clock_tree_nets]

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# Same direction one or two layers away
set trunk_target [dict create M2 M6 M3 M7 M4 M6 M5 M7]
set leaf_target  [dict create M6 M4 M7 M5]

proc add_guide {net layer via_layer x0 y0 x1 y1} {
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

# The two end cells of a guide, along its length
proc ends {box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x1 - $x0 >= $y1 - $y0} {
    set side [expr {$y1 - $y0}]
    return [list [list $x0 $y0 [expr {$x0 + $side}] $y1] [list [expr {$x1 - $side}] $y0 $x1 $y1]]
  }
  set side [expr {$x1 - $x0}]
  return [list [list $x0 $y0 $x1 [expr {$y0 + $side}]] [list $x0 [expr {$y1 - $side}] $x1 $y1]]
}

set moved_trunk 0
set moved_leaf 0
dict for {name item} $nets {
  lassign $item net leaf
  foreach guide [$net getGuides] {
    set layer_name [[$guide getLayer] getName]
    set via [$guide getViaLayer]
    set box [$guide getBox]
    set segment [expr {$via eq "NULL" || $via eq [$guide getLayer]}]
    if {$leaf} {
      # leaves: M6 and M7 down to M4 and M5, their vias with them
      set via_name [expr {$via eq "NULL" ? "" : [$via getName]}]
      if {![dict exists $leaf_target $layer_name] && $via_name ni {M6 M7}} {
        continue
      }
      if {$segment} {
        set new_layer [layer [dict get $leaf_target $layer_name]]
        set new_via $new_layer
      } else {
        set new_layer [layer M4]
        set new_via [layer M5]
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbGuide_destroy $guide
      add_guide $net $new_layer $new_via $x0 $y0 $x1 $y1
      incr moved_leaf
      continue
    }

    # above the leaves: segments longer than one cell up to M6 and M7
    if {!$segment || ![dict exists $trunk_target $layer_name]} {
      continue
    }
    if {[$box dx] <= $gcell && [$box dy] <= $gcell} {
      continue
    }
    set target [layer [dict get $trunk_target $layer_name]]
    set from [level [$guide getLayer]]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set end_cells [ends $box]
    odb::dbGuide_destroy $guide
    add_guide $net $target $target $x0 $y0 $x1 $y1
    foreach cell $end_cells {
      for {set step $from} {$step < [level $target]} {incr step} {
        add_guide $net [layer_at $step] [layer_at [expr {$step + 1}]] {*}$cell
      }
    }
    incr moved_trunk
  }
}
utl::info FLW 915 "route_guides: $moved_trunk guides up to M6 and M7 above the leaves, $moved_leaf down to M4 and M5 on the leaves"

# ----------------------------------------------------------------------------
# Detours
# ----------------------------------------------------------------------------

# Guides over a net's own box on its own layers, and at each pin a stack
# within one routing cell of it
proc snapped_box {box margin} {
  set block [ord::get_db_block]
  set gcell [$block getGCellTileSize]
  set die [$block getDieArea]
  set x0 [expr {max([$die xMin], ([$box xMin] / $gcell - $margin) * $gcell)}]
  set y0 [expr {max([$die yMin], ([$box yMin] / $gcell - $margin) * $gcell)}]
  set x1 [expr {min([$die xMax], ([$box xMax] / $gcell + 1 + $margin) * $gcell)}]
  set y1 [expr {min([$die yMax], ([$box yMax] / $gcell + 1 + $margin) * $gcell)}]
  return [list $x0 $y0 $x1 $y1]
}

proc own_layer_guides {net leaf} {
  set own_layers [expr {$leaf ? {M2 M3 M4 M5} : {M6 M7}}]
  set access_layers [expr {$leaf ? {M1} : {M1 M2 M3 M4 M5}}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach layer_name $own_layers {
    set layer [layer $layer_name]
    add_guide $net $layer $layer {*}[snapped_box [$net getTermBBox] 1]
  }
  foreach iterm [$net getITerms] {
    foreach layer_name $access_layers {
      set layer [layer $layer_name]
      add_guide $net $layer [layer_at [expr {[level $layer] + 1}]] {*}[snapped_box [$iterm getBBox] 1]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        for {set step [level [$box getTechLayer]]} {$step < [level [layer [lindex $own_layers 0]]]} {incr step} {
          add_guide $net [layer_at $step] [layer_at [expr {$step + 1}]] {*}[snapped_box $box 1]
        }
      }
    }
  }
}

# In T8 the global router took one trunk net of 46 um half perimeter round
# a full stretch of M6 for 209 um of guides, 79.8 ps of clock slew at
# global-route parasitics. A trunk net whose guides run more than three
# times its half perimeter gets guides over its own box on M6 and M7
# instead, and the detailed router finds its way there. In T9 a gate's leaf
# net of three registers, 32 um of half perimeter beside the IV SRAM, took
# 222 um of guides on M2 to M5 (238 ps of clock slew at global-route
# parasitics), down to y = 19 um and back (T8 gave the same net 39 um); the
# strap pair that T9 added at the SRAM's west rail end stands between its
# gate and one register, which is the likely cause, not a proven one. A
# leaf net's loads
# lie within 20 um straight, and its many pins make its guides run up to
# about six times its half perimeter (at most 84 um in T9), so a leaf net
# counts as a detour only past three times its half perimeter and 100 um;
# it gets guides over its own box on M2 to M5.
set leaf_detour_length 100
set detours 0
set dbu [$block getDbUnitsPerMicron]
dict for {name item} $nets {
  lassign $item net leaf
  set box [$net getTermBBox]
  set half_perimeter [expr {[$box dx] + [$box dy]}]
  set length 0
  foreach guide [$net getGuides] {
    set via [$guide getViaLayer]
    if {$via eq "NULL" || $via eq [$guide getLayer]} {
      set guide_box [$guide getBox]
      set length [expr {$length + max([$guide_box dx], [$guide_box dy])}]
    }
  }
  if {$leaf && $length <= $leaf_detour_length * $dbu} {
    continue
  }
  if {$half_perimeter > 0 && $length > 3 * $half_perimeter} {
    own_layer_guides $net $leaf
    utl::info FLW 925 [format "route_guides: %s detours (%.1f um of guides for %.1f um), guides over its own box" \
      $name [expr {$length / double([$block getDbUnitsPerMicron])}] [expr {$half_perimeter / double([$block getDbUnitsPerMicron])}]]
    incr detours
  }
}
utl::info FLW 926 "route_guides: $detours clock nets with guides over their own box"

