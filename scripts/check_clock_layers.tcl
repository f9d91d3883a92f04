# ============================================================================
# check_clock_layers.tcl
# Routing layers of the clock nets in a routed database
# ============================================================================

# Clock nets above the leaves (those that drive a buffer of the next level)
# must route on M6 and M7, and leaf nets (those that drive only clock gates,
# registers and SRAM clock pins) on M2 to M5. A wire on another layer counts
# as pin access when it lies within the access window around one of the
# net's own pins. Figures go to CHECK_REPORT, and the exit status is 1 on any
# miss.
#
# With CHECK_GUIDES set, a globally routed database is read instead: its
# route guides stand for the wires, and a guide of one routing cell on
# another layer counts as pin access.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_layers {M6 M7}
set leaf_layers  {M2 M3 M4 M5}
set window [expr {round(1.0 * $dbu)}]
set use_guides [expr {[info exists ::env(CHECK_GUIDES)] && $::env(CHECK_GUIDES)}]
set gcell [expr {[$block getGCellTileSize] > 0 ? [$block getGCellTileSize] : round(1.35 * $dbu)}]

proc is_tree_cell {master} {
  return [regexp {^(BUF|CLKBUF|INV|ICG)} [$master getName]]
}

# The clock gates are the tree's last level. A net that drives a buffer is
# above the last buffer level, whatever else it drives. A buffer or inverter
# whose output drives nothing is a balancing load, not a level.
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
      if {![is_tree_cell [$inst getMaster]]} {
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

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

proc access_boxes {net window} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  return $boxes
}

proc inside_any {shape boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

set unrouted {}
set stray_nets(trunk) {}
set stray_nets(leaf) {}
set stray_length(trunk) 0
set stray_length(leaf) 0
set worst(trunk) {0 ""}
set worst(leaf) {0 ""}
set count(trunk) 0
set count(leaf) 0
set layer_length {}

set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name item} $nets {
  lassign $item net leaf
  set kind [expr {$leaf ? "leaf" : "trunk"}]
  set allowed [expr {$leaf ? $leaf_layers : $trunk_layers}]
  incr count($kind)
  set stray 0
  if {$use_guides} {
    set guides [$net getGuides]
    if {![llength $guides] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    foreach guide $guides {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy])}]
      dict incr layer_length "$kind $layer" $length
      if {$layer ni $allowed && $length > $gcell} {
        set stray [expr {$stray + $length}]
      }
    }
    set wire NULL
  } else {
    set wire [$net getWire]
    if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {$wire ne "NULL"} {
    set boxes [access_boxes $net $window]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        dict incr layer_length "$kind $layer" $length
        if {$layer in $allowed || [inside_any $shape $boxes]} {
          continue
        }
        set stray [expr {$stray + $length}]
      }
    }
  }
  if {$stray} {
    lappend stray_nets($kind) $name
    set stray_length($kind) [expr {$stray_length($kind) + $stray}]
    if {$stray > [lindex $worst($kind) 0]} {
      set worst($kind) [list $stray $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) a]
proc line {text} {
  upvar report report
  puts $report $text
  puts "check_clock_layers: $text"
}
set misses 0
line [format "%-40s %d" "clock nets above the leaves" $count(trunk)]
line [format "%-40s %d" "clock leaf nets" $count(leaf)]
dict for {key length} [lsort -stride 2 -index 0 $layer_length] {
  line [format "%-40s %.1f" "$key wire (um)" [expr {$length / double($dbu)}]]
}
foreach kind {trunk leaf} {
  set where [expr {$kind eq "trunk" ? "M6 and M7" : "M2 to M5"}]
  if {[llength $stray_nets($kind)]} {
    incr misses
    line [format "MISS %d %s nets leave %s beyond pin access, %.1f um in all, most on %s (%.1f um)" \
      [llength $stray_nets($kind)] $kind $where [expr {$stray_length($kind) / double($dbu)}] \
      [lindex $worst($kind) 1] [expr {[lindex $worst($kind) 0] / double($dbu)}]]
  } else {
    line "ok   every $kind net routes on $where apart from pin access"
  }
}
if {[llength $unrouted]} {
  incr misses
  line "MISS [llength $unrouted] clock nets have no wire, such as [lindex $unrouted 0]"
}
close $report

if {$misses} {
  puts "check_clock_layers: FAIL, $misses misses"
  exit 1
}
puts "check_clock_layers: PASS"
