# ============================================================================
# route_eco.tcl
# Nets in the router's own violations routed again
# ============================================================================

# Sourced as its own session by the route_fix stage, on the layout that
# route_fix.tcl chose. The repair's router pass (route_post.tcl) writes the
# block back without the clock wires, which are then encoded again as
# saved, so a signal that the pass routed can end over or beside a clock
# wire, and the router never sees it. Here the router's checker
# (drt::check_drc) reads the whole layout, and the signal net of every
# violation between a clock net and a signal net is routed again with the
# clock wires in place.
#
# The leaf pass can leave a leaf clock net with a short jog on M6 inside a
# window of the obstruction. With guides on M2 to M5 alone the router puts
# the jog on M6 again, so the leaf nets and the signal nets are routed with
# M5 as the top routing layer, and the nets above the leaves in a run of
# their own up to M7.
#
# The router in a new session routes every net that has guides, so only
# the nets being routed keep guides. It can still move a neighbour's wire
# to clear a violation, and those nets are listed. Clock wires that it
# moved are encoded again as saved, and the checker then runs again. Up to
# three rounds run while violations are left, and they stop where every
# violation that a round leaves was there before it, at the same place and
# with the same nets. Clock nets are routed again only in the first round:
# on T19 a clock net given to a router run that followed a finished one in
# the same session was left without a wire. The layout is written if no
# net that had a wire or was routed again is left without one, no leaf net
# is off its layers and fewer violations are left than were found, and the
# verdict gives the count left.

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

# A wire's boxes in a fixed order, since the router can write the same
# shapes in another order
proc box_set {wire} {
  set boxes {}
  foreach {layer x0 y0 x1 y1} [wire_boxes $wire] {
    lappend boxes "$layer $x0 $y0 $x1 $y1"
  }
  return [lsort -unique $boxes]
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
# Violations
# ----------------------------------------------------------------------------

# The router's checker over the whole die or a box of it (in database
# units), as a list of violations, each a list of type, layer, named nets
# and box in um. A report line that does not parse stops the step.
#
# The checker runs in a session of its own on the layout as it stands. On
# T19, router runs that followed it in the same session left every clock
# net given to them without a wire, where a session without it routed the
# same net.
proc check_report {report args} {
  file delete $report
  set stem [file rootname $report]
  write_db $stem.odb
  set script [open $stem.tcl w]
  puts $script "read_db {$stem.odb}"
  puts $script "set_thread_count $::env(NUM_CORES)"
  puts $script "drt::check_drc $args -output_file {$report}"
  close $script
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit $stem.tcl >& $stem.log} message]} {
    error "route_eco: the checker's session failed, see $stem.log: $message"
  }
  file delete $stem.odb
  if {![file exists $report]} {
    error "route_eco: the checker wrote no report at $report"
  }
  set found {}
  set item {}
  foreach line [split [read [open $report]] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $line - type]} {
      set item [list $type]
    } elseif {[regexp {^srcs:(.*)$} $line - sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source - net_name]} {
          lappend nets $net_name
        }
      }
      lappend item $nets
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
               $line - x0 y0 x1 y1 layer]} {
      if {[llength $item] != 2} {
        error "route_eco: bbox line out of order in $report: $line"
      }
      lappend found [list [lindex $item 0] $layer [lindex $item 1] $x0 $y0 $x1 $y1]
      set item {}
    } else {
      error "route_eco: unknown line in $report: $line"
    }
  }
  if {[llength $item]} {
    error "route_eco: last violation in $report has no bbox"
  }
  return $found
}

# Violations that name a clock net and a signal net, which only the clock
# wires encoded again after the repair's router pass can make, since every
# router run ended clean. The checker's other markers are counted and left
# to sign-off's routing check: on a layout that the router left clean it
# reports hundreds of them along the edges of its own tiles (a bare
# drt::check_drc does), so they are no guide to what needs routing.
proc violations {name clock_nets} {
  set block [ord::get_db_block]
  set faults {}
  set others 0
  foreach violation [check_report [file join $::env(REPORTS_DIR) 5_2_route_eco_$name.rpt]] {
    set clock 0
    set signal 0
    foreach net_name [lindex $violation 2] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[dict exists $clock_nets $net_name]} {
        set clock 1
      } else {
        set signal 1
      }
    }
    if {$clock && $signal} {
      lappend faults $violation
    } else {
      incr others
    }
  }
  utl::info FLW 990 "route_eco: $name: [llength $faults] violations between a clock net and a signal net, $others other markers"
  return [list $faults $others]
}

# The signal nets named in a list of violations
proc violation_nets {found clock_nets} {
  set block [ord::get_db_block]
  set signals {}
  foreach violation $found {
    foreach name [lindex $violation 2] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $clock_nets $name]} {
        dict set signals $name $net
      }
    }
  }
  return $signals
}

proc log_violations {label found} {
  set shown 0
  foreach violation $found {
    lassign $violation type layer names x y
    if {$shown < 40} {
      utl::info FLW 980 "route_eco: $label: $type on $layer at $x $y um: [join $names {, }]"
    }
    incr shown
  }
  if {$shown > 40} {
    utl::info FLW 980 "route_eco: $label: [expr {$shown - 40}] more violations"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Routes the given nets again, each with its own guides, up to the given
# layer. Returns the router's violation count, or -1 where it stopped, and
# the signal nets that it routed besides.
proc route_nets {targets kinds top} {
  upvar #0 clock_nets clock_nets
  set block [ord::get_db_block]
  set extra {}
  foreach net [$block getNets] {
    $net clearGuides
  }
  dict for {name net} $targets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    switch [dict get $kinds $name] {
      signal { signal_guides $net }
      leaf   { own_layer_guides $net 1 }
      trunk  { own_layer_guides $net 0 }
    }
  }
  utl::info FLW 982 "route_eco: routing [dict size $targets] nets again up to $top: [lrange [dict keys $targets] 0 19]"
  set report [file join $::env(REPORTS_DIR) 5_2_route_eco_drc.rpt]
  file delete $report
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top

  # A pin without an access point (DRT-1231) stops the router. Every net of
  # that pin's cell is then routed again too, once.
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    utl::warn FLW 985 "route_eco: the router stopped: $message"
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 2 || ![llength $pins]} {
      return [list -1 $extra]
    }
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::warn FLW 985 "route_eco: no pin $pin in the block"
        return [list -1 $extra]
      }
      foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $targets [$net getName]]
            || [dict exists $clock_nets [$net getName]]} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        signal_guides $net
        dict set targets [$net getName] $net
        dict set extra [$net getName] $net
        utl::info FLW 982 "route_eco: [$net getName] on the cell of $pin routed again too"
      }
    }
  }
  if {![file exists $report]} {
    utl::warn FLW 985 "route_eco: no violation report at $report"
    return [list -1 $extra]
  }
  return [list [regexp -all -line {^\s*violation type:} [read [open $report]]] $extra]
}

# Clock wires that a router run dropped or changed are encoded again as saved
proc restore_clock_wires {clock_ops} {
  set block [ord::get_db_block]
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
  return $restored
}

# ----------------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------------

# The repair's buffers drive nets that have no wires until they are routed,
# so the repair after routing times them too fast (EST-0027), and some of
# its test-enable pins end over the transition limit once routed. The
# layout's own extraction (route_extract.tcl, since extraction here would
# drop the router's patches) is read, and the transition repair runs again
# on it. Only new and resized cells may move, and their nets are routed
# again. Returns those nets.
proc repair_transitions {spef} {
  set block [ord::get_db_block]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set count [sta::max_slew_violation_count]
  utl::info FLW 988 "route_eco: $count transition violations in the extracted layout"
  if {!$count} {
    return {}
  }
  report_check_types -max_slew -violators

  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

  # New and resized cells keep a site clear on each side, since one placed
  # against a flop left its scan-enable pin without an access point for the
  # router (DRT-1231).
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex $before($name) 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving $name
    }
  }
  if {[llength $moving]} {
    set_placement_padding -instances [lmap name $moving {sta::find_instance $name}] -left 1 -right 1
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    verdict "unchanged, the transition repair's cells found no legal place: $message"
  }

  set changed 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  global_connect
  utl::info FLW 989 "route_eco: transition repair changed $changed cells, [dict size $touched] nets to route again"
  return $touched
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

set clock_nets [clock_tree_nets]

# Every net's wire before any change, to compare afterwards
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before [$net getName] [box_set [$net getWire]]
  }
}

lassign [violations before $clock_nets] found others_before
set found_before [llength $found]
log_violations "before" $found
set repaired_nets [repair_transitions $::env(ROUTE_SPEF)]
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
utl::info FLW 981 "route_eco: $found_before violations, [dict size $overlap_nets] signal nets over clock wires, [dict size $leaf_strays] leaf clock nets off M2 to M5, [dict size $repaired_nets] nets of the transition repair"
if {!$found_before && ![dict size $overlap_nets] && ![dict size $leaf_strays] && ![dict size $repaired_nets]} {
  verdict "clean, nothing to route"
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set rounds 3
set routed {}
set router_violations 0
set stopped 0
set unmoved 0
set rerouted_clocks {}
for {set round 1} {$round <= $rounds} {incr round} {
  set previous $found
  set signals [violation_nets $found $clock_nets]
  set clocks {}
  if {$round == 1} {
    set signals [dict merge $signals $overlap_nets]
    set clocks [dict merge $clocks $leaf_strays]
    dict for {name net} $repaired_nets {
      if {[dict exists $clock_nets $name]} {
        dict set clocks $name $net
      } else {
        dict set signals $name $net
      }
    }
  }
  set low {}
  set high {}
  set kinds {}
  dict for {name net} $signals {
    dict set low $name $net
    dict set kinds $name signal
  }
  dict for {name net} $clocks {
    if {[lindex [dict get $clock_nets $name] 1]} {
      dict set low $name $net
      dict set kinds $name leaf
    } else {
      dict set high $name $net
      dict set kinds $name trunk
    }
  }
  if {![dict size $low] && ![dict size $high]} {
    break
  }
  set routed [dict merge $routed $low $high]
  set targets [dict merge $low $high]

  # the clock wires that stay, as operations
  set clock_ops {}
  dict for {name item} $clock_nets {
    set net [lindex $item 0]
    if {![dict exists $targets $name] && [$net getWire] ne "NULL"} {
      dict set clock_ops $name [wire_ops [$net getWire]]
    }
  }
  foreach {group top} [list $low M5 $high $::env(MAX_ROUTING_LAYER)] {
    if {![dict size $group]} {
      continue
    }
    lassign [route_nets $group $kinds $top] count extra
    dict for {name net} $extra {
      dict set routed $name $net
      dict set targets $name $net
      dict set kinds $name signal
    }
    if {$count < 0} {
      set stopped 1
      break
    }
    set router_violations $count
  }
  set restored [restore_clock_wires $clock_ops]
  dict for {name net} $targets {
    if {[dict get $kinds $name] ne "signal" && [$net getWire] ne "NULL"} {
      fix_wire $net
      dict set rerouted_clocks $name [wire_ops [$net getWire]]
    }
  }
  if {$stopped} {
    break
  }
  lassign [violations round$round $clock_nets] found others
  log_violations "after round $round" $found
  utl::info FLW 984 "route_eco: round $round: [dict size $targets] nets routed again, router left $router_violations, $restored clock wires encoded again, [llength $found] violations"
  if {![llength $found]} {
    break
  }
  # Violations that were all there, at the same place and with the same
  # nets, before the round that routed their signal nets again
  set moved 0
  foreach violation $found {
    if {[lsearch -exact $previous $violation] < 0} {
      set moved 1
    }
  }
  if {!$moved} {
    set unmoved 1
    break
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$stopped} {
  verdict "unchanged, the router stopped, $found_before violations as found"
}
# The clock nets routed again keep the wires that their round gave them
set lost [restore_clock_wires $rerouted_clocks]
if {$lost} {
  utl::info FLW 987 "route_eco: $lost clock nets routed again had lost or changed their wires and were encoded again"
}

# Every net routed again, and every net that had a wire before
set unrouted {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
dict for {name boxes} $before {
  set net [$block findNet $name]
  if {![dict exists $routed $name] && ($net eq "NULL" || [$net getWire] eq "NULL")} {
    lappend unrouted $name
  }
}
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $routed $name]} {
    continue
  }
  set boxes [expr {[$net getWire] eq "NULL" ? "" : [box_set [$net getWire]]}]
  if {![dict exists $before $name] && $boxes ne ""} {
    lappend changed $name
  } elseif {[dict exists $before $name] && [dict get $before $name] ne $boxes} {
    lappend changed $name
  }
}
set strays_after [expr {[llength [stray_clock_nets $clock_nets]] / 2}]
set left [llength $found]
if {![info exists others]} {
  set others $others_before
}
utl::info FLW 987 "route_eco: [dict size $routed] nets routed again, [llength $unrouted] unrouted, [llength $changed] other nets changed, $strays_after clock nets off their layers, $left of $found_before violations left, $others other markers ($others_before before)"
if {[llength $changed]} {
  utl::info FLW 987 "route_eco: other nets that the router changed: [lrange $changed 0 19]"
}
if {[llength $unrouted] || $strays_after || ($left && $left >= $found_before)} {
  verdict "unchanged, $found_before violations as found (unrouted: [lrange $unrouted 0 9])"
}
global_connect
orfs_write_db $output
if {$left && $unmoved} {
  verdict "rerouted [dict size $routed] nets, $left violations left, unmoved by routing their signal nets again"
}
if {$left} {
  verdict "rerouted [dict size $routed] nets, $left violations left"
}
verdict "clean, rerouted [dict size $routed] nets"
