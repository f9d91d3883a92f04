# ============================================================================
# check_floorplan.tcl
# Holds the layout and flow settings to the floorplan targets
# ============================================================================

# Reads the floorplan database for the starting utilization and the placed
# design (a database, or a DEF over the flow's LEFs) for the rest. Exits 1 on
# any miss.

set ::misses 0
proc miss {message} {
  puts "check_floorplan: MISS $message"
  incr ::misses
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

set design $::env(CHECK_DB)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_DB)
set start [[$start_db getChip] getBlock]

# ----------------------------------------------------------------------------
# Utilization at the start
# ----------------------------------------------------------------------------

# Cells and macros over the core, taps and end caps aside. The tolerance
# covers rounding the core to whole rows and sites (under 0.2 points) and the
# tie cells and sizing of the floorplan step (under 0.3 points).
set target    $::env(FLOORPLAN_UTILIZATION)
set tolerance 0.5
set dbu [$start getDbUnitsPerMicron]
set area 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
if {abs($utilization - $target) > $tolerance} {
  miss [format "starting utilization %.2f%%, target %s%% +- %s" $utilization $target $tolerance]
} else {
  pass [format "starting utilization %.2f%% (target %s%%)" $utilization $target]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set ratio  [expr {$width / $height}]
if {abs($ratio - $::env(FLOORPLAN_ASPECT_RATIO)) > 0.01 || $width <= $height} {
  miss [format "outline %.3f x %.3f um, ratio %.3f with the long edge %s" $width $height $ratio \
    [expr {$width > $height ? "south" : "east"}]]
} else {
  pass [format "outline %.3f x %.3f um, ratio %.3f, long edge south" $width $height $ratio]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Role, name pattern, orientation, and where it stands
set roles {
  ingress_low   *ingress*low*   MY  south_west
  ingress_high  *ingress*high*  MY  south_west
  egress_low    *egress*low*    R0  south_east
  egress_high   *egress*high*   R0  south_east
  key0          *key0_ram*      MY  north
  key1          *key1_ram*      MY  north
  iv            *iv_ram*        MY  north
  hash0         *h0_ram*        R0  north
  hash1         *h1_ram*        R0  north
}
set core [$block getCoreArea]
set halo    [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set channel [expr {round($::env(MACRO_CHANNEL) * [$block getDbUnitsPerMicron])}]
set step    [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
set stack   [expr {round(($::env(MACRO_STACK_GAP) + 0.05) * [$block getDbUnitsPerMicron])}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set north_order {}
foreach {role pattern orientation corner} $roles {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    miss "role $role matches [llength $found] macros"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  set where ""
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    append where " outside the core"
  }
  switch $corner {
    south_west {
      if {[$box xMin] - [$core xMin] > $step || [$box yMin] - [$core yMin] > [[$inst getMaster] getHeight] + $stack} {
        append where " away from the south-west corner"
      }
    }
    south_east {
      if {[$core xMax] - [$box xMax] > $step || [$box yMin] - [$core yMin] > [[$inst getMaster] getHeight] + $stack} {
        append where " away from the south-east corner"
      }
    }
    north {
      if {[$core yMax] - [$box yMax] > $step} {
        append where " away from the north edge"
      }
      lappend north_order [list [$box xMin] $role]
    }
  }
  if {[$inst getOrient] ne $orientation} {
    append where " orient [$inst getOrient], not $orientation"
  }
  if {$where ne ""} {
    miss "$role [$inst getName]$where"
  } else {
    pass "$role [$inst getName] at ([format %.3f [um [$box xMin]]], [format %.3f [um [$box yMin]]]) $orientation"
  }
  set macro($role) $inst
}
set order [lmap item [lsort -integer -index 0 $north_order] {lindex $item 1}]
if {$order ne {key0 key1 iv hash0 hash1}} {
  miss "north row west to east is $order"
} else {
  pass "north row west to east: $order"
}
if {[llength $macros] != 9} {
  miss "[llength $macros] macros, the plan has 9"
}

# Keep-outs: no row within the halo, and a soft blockage over the channel on
# the pin side.
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      miss "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
  if {[$inst getOrient] eq "MY"} {
    set want [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  } else {
    set want [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $want && [$blockage isSoft]} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "no pin channel on the pin side of [$inst getName]"
  }
}

# Placed cells stay out of the halos once the design is legal. Before detailed
# placement, cells still sit off their rows, and the cut rows above are what
# holds the keep-out.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    if {([lindex [$inst getLocation] 0] - [$core xMin]) % $site_width} {
      set legal 0
      break
    }
  }
}
if {!$legal} {
  puts "check_floorplan: note cells are not legalized yet, so only the rows hold the halos"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set cbox [$inst getBBox]
    foreach macro_inst $macros {
      set box [$macro_inst getBBox]
      if {[$cbox xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$cbox xMax] &&
          [$cbox yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$cbox yMax]} {
        incr intruders
        if {$intruders <= 5} {
          miss "[$inst getName] lies in the halo of [$macro_inst getName]"
        }
      }
    }
  }
  if {$intruders > 5} {
    miss "[expr {$intruders - 5}] more cells in macro halos"
  }
  if {!$intruders} {
    pass "no cell in a macro halo"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set order_file [open $::env(SOUTH_PIN_ORDER) r]
set south [lmap line [lsearch -all -inline -not -regexp [split [read $order_file] "\n"] {^\s*(#|$)}] {string trim $line}]
close $order_file

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  lassign $box x0 y0 x1 y1
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  return inside
}

set pin_layer [$tech findLayer $::env(PIN_LAYER)]
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set previous ""
set side_misses 0
foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    miss "south pin $name is no port"
    incr side_misses
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    miss "south pin $name is not placed"
    incr side_misses
    continue
  }
  if {[edge_of $box] ne "south"} {
    miss "south pin $name is on the [edge_of $box] edge"
    incr side_misses
  }
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {$previous ne ""} {
    lassign $previous previous_name previous_x
    if {$x <= $previous_x} {
      miss "south pin $name lies west of $previous_name"
      incr side_misses
    } elseif {[um [expr {$x - $previous_x}]] < 0.28} {
      miss "south pin $name is [format %.3f [um [expr {$x - $previous_x}]]] um from $previous_name"
      incr side_misses
    }
  }
  set previous [list $name $x]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    continue
  }
  set layer [$tech findLayer [lindex $box 4]]
  if {[$layer getRoutingLevel] > [$max_layer getRoutingLevel] || $layer ne $pin_layer} {
    miss "pin $name on [lindex $box 4]"
    incr side_misses
  }
  if {$name ni $south && [edge_of $box] ne "north"} {
    miss "pin $name is on the [edge_of $box] edge, not north"
    incr side_misses
  }
}
set clock_box [pin_box [$block findBTerm clk]]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs(([lindex $clock_box 0] + [lindex $clock_box 2]) / 2 - $centre) > round($::env(PIN_PITCH) * [$block getDbUnitsPerMicron])} {
  miss "clk is not at the centre of the north edge"
  incr side_misses
}
if {!$side_misses} {
  pass "[llength $south] south pins in the committed order, the rest north, clk at the centre, all on $::env(PIN_LAYER)"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [$max_layer getRoutingLevel]
set m7_level  [[$tech findLayer M7] getRoutingLevel]
if {$min_level < 1 || $max_level != $m7_level} {
  miss "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within M1 to M7 up to M7"
} else {
  pass "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set high_wires 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set high 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $m7_level} {
        set high 1
      }
    }
  }
  incr high_wires $high
}
if {$high_wires} {
  miss "$high_wires signal nets route above M7"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    miss "no supply mesh on $layer"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$::misses} {
  puts "check_floorplan: FAIL, $::misses misses"
  exit 1
}
puts "check_floorplan: PASS"
