# ============================================================================
# clock_route.tcl
# Clock nets above the leaves routed ahead of the signals
# ============================================================================

# Guides and the trunk rule left T10 with 125 nets above the leaves off M6
# and M7: the detailed router leaves its guides near the pins and dips to
# M5 to change tracks. These nets are routed first, alone, with every
# other net held off its pins and M2 to M5 obstructed outside a window
# round each of their pins. The signals and the leaves are then routed
# around them, and the router leaves a routed net alone in its first
# passes.
#
# Each pass is a session of its own (CLOCK_ROUTE_PASS): a second router run
# in one session kept the first run's obstructions. The first pass holds the
# other nets and routes every net above the leaves. Each repair pass routes
# again the nets that ran through another net's window. The leaf pass puts
# the leaves back and routes them with M6 and M7 obstructed, since routed
# with the signals they hopped onto M6 and M7 in the crowded middle of the
# die (40 nets in a trial on T10's placement with the changed tree). The
# last pass puts the signals back for the routing stage's own session.

source $::env(SCRIPTS_DIR)/load.tcl
set pass $::env(CLOCK_ROUTE_PASS)
set clock_db   5_1_grt_clock.odb
set held_file  [file join $::env(RESULTS_DIR) 5_1_grt_clock_held.txt]
set trunk_file [file join $::env(RESULTS_DIR) 5_1_grt_clock_trunk.txt]
set leaf_file  [file join $::env(RESULTS_DIR) 5_1_grt_clock_leaf.txt]
load_design [expr {$pass eq "first" ? "5_1_grt.odb" : $clock_db}] 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Inside the clock layer check's access window of 1.0 um
set access_window [expr {round(0.8 * $dbu)}]
set access_layers {M2 M3 M4 M5}

# ----------------------------------------------------------------------------
# Access windows and obstructions
# ----------------------------------------------------------------------------

proc own_windows {net margin} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set windows {}
  foreach box $boxes {
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $windows
}

# A net's windows for the obstructions, cut apart where two of them overlap
# with a strip of 0.1 um left obstructed between them. The clock layer check
# takes a wire as pin access only inside one window, and in T12's first
# repair pass three nets kept a piece that ran from one of their windows
# into the next.
proc access_holes {net margin} {
  set strip [expr {round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set windows [lmap pin $pins {
    lassign $pin x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }]
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $windows $i] a0 b0 a1 b1
      lassign [lindex $windows $j] c0 d0 c1 d1
      if {$a0 >= $c1 || $c0 >= $a1 || $b0 >= $d1 || $d0 >= $b1} {
        continue
      }
      lassign [lindex $pins $i] p0 q0 p1 q1
      lassign [lindex $pins $j] r0 s0 r1 s1
      set gap_x [expr {max($r0 - $p1, $p0 - $r1)}]
      set gap_y [expr {max($s0 - $q1, $q0 - $s1)}]
      # cut across the axis along which the pins lie further apart
      if {$gap_x >= $gap_y} {
        if {$p1 <= $r0} {
          set middle [expr {($p1 + $r0) / 2}]
          set a1 [expr {max($p1, min($a1, $middle - $strip / 2))}]
          set c0 [expr {min($r0, max($c0, $middle + $strip / 2))}]
        } else {
          set middle [expr {($r1 + $p0) / 2}]
          set c1 [expr {max($r1, min($c1, $middle - $strip / 2))}]
          set a0 [expr {min($p0, max($a0, $middle + $strip / 2))}]
        }
      } else {
        if {$q1 <= $s0} {
          set middle [expr {($q1 + $s0) / 2}]
          set b1 [expr {max($q1, min($b1, $middle - $strip / 2))}]
          set d0 [expr {min($s0, max($d0, $middle + $strip / 2))}]
        } else {
          set middle [expr {($s1 + $q0) / 2}]
          set d1 [expr {max($s1, min($d1, $middle - $strip / 2))}]
          set b0 [expr {min($q0, max($b0, $middle + $strip / 2))}]
        }
      }
      lset windows $i [list $a0 $b0 $a1 $b1]
      lset windows $j [list $c0 $d0 $c1 $d1]
    }
  }
  return $windows
}

# The die outside the holes, as bands of rectangles
proc outside_holes {die holes} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set edges [list $die_y0 $die_y1]
  set clipped {}
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    set y0 [expr {max($die_y0, $y0)}]
    set y1 [expr {min($die_y1, $y1)}]
    if {$y0 < $y1} {
      lappend clipped [list [expr {max($die_x0, $x0)}] $y0 [expr {min($die_x1, $x1)}] $y1]
      lappend edges $y0 $y1
    }
  }
  set edges [lsort -integer -unique $edges]
  set pending [lsort -integer -index 1 $clipped]
  set active {}
  set boxes {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    while {[llength $pending] && [lindex $pending 0 1] < $y1} {
      set pending [lassign $pending hole]
      lappend active $hole
    }
    set active [lmap hole $active {expr {[lindex $hole 3] > $y0 ? $hole : [continue]}}]
    set x $die_x0
    foreach hole [lsort -integer -index 0 $active] {
      lassign $hole hx0 - hx1
      if {$hx0 > $x} {
        lappend boxes [list $x $y0 $hx0 $y1]
      }
      set x [expr {max($x, $hx1)}]
    }
    if {$x < $die_x1} {
      lappend boxes [list $x $y0 $die_x1 $y1]
    }
  }
  return $boxes
}

# Each layer's holes as a dict, one obstruction for each box outside them
proc obstruct {holes} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set obstructions {}
  dict for {layer_name layer_holes} $holes {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach box [outside_holes [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $layer_holes] {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  return $obstructions
}

# Boxes of a net's wires and vias on the given layers, grown by the spacing
# that the router keeps to an obstruction, which counts as wide metal
# (0.072 um on M4 to M7 by the spacing tables, up to 0.031 um at a line end
# on M2 and M3), and on M4 to M7 by 0.06 um more for the router's patches,
# which the path iterator leaves out. Grown by twice the minimum spacing,
# the holes left 6,239 violations in T12's first repair pass, and grown by
# the spacing alone, 980 (all on M4 and M5, 797 of them spacing). Growth
# beyond that leaves room for another wire: at 0.1 um on M3, two nets of
# T12 kept pieces beside another net's wire.
set ::hole_growth {M2 0.040 M3 0.040 M4 0.140 M5 0.140 M6 0.130 M7 0.130}

proc wire_holes {net layer_names} {
  set holes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $holes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set boxes {}
      if {[$shape isVia]} {
        # the via's own metal boxes, moved to where the via stands
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set via_box [$via getBBox]
        set dx [expr {[$shape xMin] - [$via_box xMin]}]
        set dy [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend boxes [list $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
          }
        }
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set name [$layer getName]
        if {$name ni $layer_names} {
          continue
        }
        set grow [expr {round([dict get $::hole_growth $name] * [[ord::get_db_block] getDbUnitsPerMicron])}]
        dict lappend holes $name [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      }
    }
  }
  return $holes
}

# Nets with a wire off their own layers outside the check's window round
# their pins
proc stray_nets {trunk {allowed {M6 M7}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend found $net
      continue
    }
    set windows [own_windows $net [expr {round(1.0 * $dbu)}]]
    set stray 0
    $iterator begin $wire
    while {!$stray && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in $allowed} {
          continue
        }
        set inside 0
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set stray 1
          break
        }
      }
    }
    if {$stray} {
      lappend found $net
    }
  }
  return $found
}

proc route_pass {report {strict 1}} {
  detailed_route -output_drc $report -verbose 1
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations && $strict} {
    error "clock_route: $violations violations on the nets above the leaves, see $report"
  }
  return $violations
}

# Names of the nets in a router report's violations
proc report_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[regexp {^net:(.*)$} $source - name]} {
        dict set names $name 1
      }
    }
  }
  close $file
  return $names
}

# ----------------------------------------------------------------------------
# First pass
# ----------------------------------------------------------------------------

if {$pass eq "first"} {
  source [file join [file dirname [info script]] route_guides.tcl]

  # other nets held off their pins, their pins and guides kept in a file
  set held [open $held_file w]
  set held_count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $nets $name] && ![lindex [dict get $nets $name] 1]} {
      continue
    }
    puts $held [list net $name]
    foreach iterm [$net getITerms] {
      puts $held [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [expr {[$guide getViaLayer] eq "NULL" ? "" : [[$guide getViaLayer] getName]}]
      puts $held [list guide [[$guide getLayer] getName] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
    incr held_count
  }
  close $held

  set trunk {}
  dict for {name item} $nets {
    if {![lindex $item 1]} {
      lappend trunk [lindex $item 0]
    }
  }
  set file [open $trunk_file w]
  puts $file [join [lmap net $trunk {$net getName}] \n]
  close $file
  set file [open $leaf_file w]
  dict for {name item} $nets {
    if {[lindex $item 1]} {
      puts $file $name
    }
  }
  close $file
  utl::info FLW 936 "clock_route: [llength $trunk] nets above the leaves routed first, $held_count nets held"

  # every net's windows open
  set holes {}
  foreach net $trunk {
    foreach layer_name $access_layers {
      dict lappend holes $layer_name {*}[access_holes $net $access_window]
    }
  }
  set obstructions [obstruct $holes]
  utl::info FLW 937 "clock_route: [llength $obstructions] obstructions on $access_layers outside the pins' windows"
  route_pass $::env(REPORTS_DIR)/5_route_clock_drc_first.rpt
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  orfs_write_db $::env(RESULTS_DIR)/$clock_db
  utl::info FLW 940 "clock_route: first pass done"
  exit
}

set file [open $trunk_file]
set trunk [lmap name [split [string trim [read $file]] \n] {$block findNet $name}]
close $file

# ----------------------------------------------------------------------------
# Repair passes
# ----------------------------------------------------------------------------

# A net can run through another net's window. Such nets are routed again
# with only their own windows open and the other nets' wires kept clear.
if {$pass ni {leaf last}} {
  set strays [stray_nets $trunk]
  utl::info FLW 939 "clock_route: before repair pass $pass, [llength $strays] nets above the leaves off M6 and M7 beyond pin access"
  if {[llength $strays]} {
    foreach net $strays {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set holes {}
    foreach layer_name $access_layers {
      dict set holes $layer_name {}
    }
    foreach net $strays {
      foreach layer_name $access_layers {
        dict lappend holes $layer_name {*}[access_holes $net $access_window]
      }
    }
    foreach net $trunk {
      if {$net in $strays} {
        continue
      }
      dict for {layer_name layer_holes} [wire_holes $net $access_layers] {
        dict lappend holes $layer_name {*}$layer_holes
      }
    }
    set obstructions [obstruct $holes]
    route_pass $::env(REPORTS_DIR)/5_route_clock_drc_$pass.rpt
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    orfs_write_db $::env(RESULTS_DIR)/$clock_db
  }
  utl::info FLW 940 "clock_route: repair pass $pass done"
  exit
}

# ----------------------------------------------------------------------------
# Clock wires fixed
# ----------------------------------------------------------------------------

# The router rips up routed nets at its violations, and in T12 the signal
# router moved 2 nets above the leaves and 31 leaf nets off their layers
# after the clock passes had left none. It never rips up a net whose wire
# is FIXED (it takes the type of the wire's first path), so the nets above
# the leaves are encoded again with FIXED paths before the leaf pass, and
# the leaves before the signals are routed. In T13, with the trunk still
# routed and not fixed, the leaf pass moved 43 nets above the leaves off M6
# and M7.
source [file join [file dirname [info script]] fixed_wires.tcl]

# ----------------------------------------------------------------------------
# Held nets back
# ----------------------------------------------------------------------------

# The leaf pass puts the leaves back and routes them with M6 and M7
# obstructed outside the routed nets' wires. The last pass puts the rest
# back for the routing stage.
set file [open $leaf_file]
set ::leaves {}
foreach name [split [string trim [read $file]] \n] {
  dict set ::leaves $name 1
}
close $file

# The held nets that are leaves (leaf) or not (rest), back on their pins
proc put_back {held_file wanted} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $held_file]
  set count 0
  set guides 0
  set net NULL
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      net {
        set name [lindex $line 1]
        set leaf [dict exists $::leaves $name]
        set net [expr {($wanted eq "leaf") == $leaf ? [$block findNet $name] : "NULL"}]
        if {$net ne "NULL"} {
          incr count
        }
      }
      pin {
        if {$net ne "NULL"} {
          [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]] connect $net
        }
      }
      guide {
        if {$net ne "NULL"} {
          lassign $line - layer via x0 y0 x1 y1 congested
          set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
          odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
          incr guides
        }
      }
    }
  }
  close $file
  return [list $count $guides]
}

# An obstruction on the layer above each pin shape of the held nets that
# are not leaves, on the pin's own layer only, grown along the layer's
# direction
proc pin_obstructions {held_file pin_layer_name layer_name grow} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set obstructions {}
  set file [open $held_file]
  set wanted 0
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      net {
        set wanted [expr {![dict exists $::leaves [lindex $line 1]]}]
      }
      pin {
        if {!$wanted} {
          continue
        }
        set iterm [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]]
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer box
          if {[$shape_layer getName] ne $pin_layer_name} {
            continue
          }
          set dx [expr {$horizontal ? $grow : 0}]
          set dy [expr {$horizontal ? 0 : $grow}]
          lappend obstructions [odb::dbObstruction_create $block $layer \
            [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
    }
  }
  close $file
  return $obstructions
}

set strays [stray_nets $trunk]
if {$pass eq "leaf"} {
  utl::info FLW 939 "clock_route: after the repair passes, [llength $strays] nets above the leaves off M6 and M7 beyond pin access"
  lassign [put_back $held_file leaf] count guides
  set holes {M6 {} M7 {}}
  foreach net $trunk {
    dict for {layer_name layer_holes} [wire_holes $net {M6 M7}] {
      dict lappend holes $layer_name {*}$layer_holes
    }
  }
  set obstructions [obstruct $holes]
  utl::info FLW 941 "clock_route: $count leaf nets back, [llength $obstructions] obstructions on M6 and M7"

  # The held signals' pins need their M2 landing free once the clock wires
  # are fixed. In a trial on T12's clock passes with every clock wire fixed,
  # the signal router stalled at 125 violations, 115 of them shorts on M2
  # where a leaf wire crossed a signal pin of a neighbouring cell.
  set pin_obstructions [pin_obstructions $held_file M1 M2 [expr {round(0.010 * $dbu)}]]
  utl::info FLW 944 "clock_route: [llength $pin_obstructions] obstructions on M2 over the held signals' pins"
  lappend obstructions {*}$pin_obstructions
  foreach net $trunk {
    fix_wire $net
  }
  # A violation left here is between fixed wires and leaves, and its leaf
  # nets are left unfixed for the signal router to move.
  set violations [route_pass $::env(REPORTS_DIR)/5_route_clock_drc_leaf.rpt 0]
  if {$violations} {
    utl::warn FLW 946 "clock_route: the leaf pass left $violations violations, whose leaf nets stay unfixed"
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set leaf_nets [lmap name [dict keys $::leaves] {$block findNet $name}]
  utl::info FLW 942 "clock_route: [llength [stray_nets $leaf_nets {M2 M3 M4 M5}]] leaf nets off M2 to M5 beyond pin access"
  utl::info FLW 945 "clock_route: after the leaf pass, [llength [stray_nets $trunk]] nets above the leaves off M6 and M7 beyond pin access"
  orfs_write_db $::env(RESULTS_DIR)/$clock_db
  utl::info FLW 940 "clock_route: leaf pass done"
  exit
}

lassign [put_back $held_file rest] count guides

set unfixed [report_nets $::env(REPORTS_DIR)/5_route_clock_drc_leaf.rpt]
set clock_nets {}
foreach name [dict keys $::leaves] {
  if {![dict exists $unfixed $name]} {
    lappend clock_nets [$block findNet $name]
  }
}
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} {
    error "clock_route: [$net getName] has no wire"
  }
  fix_wire $net
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
utl::info FLW 943 "clock_route: [llength $clock_nets] leaf wires fixed"
utl::info FLW 938 "clock_route: $count nets and $guides guides back"
