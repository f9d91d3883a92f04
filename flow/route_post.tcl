# ============================================================================
# route_post.tcl
# Repair on the extracted layout inside the routing session
# ============================================================================

# Sourced after detailed routing. The router keeps its state in this session,
# so its second pass routes only the nets that the repair touched. Run from a
# new session on the saved database, the same pass routed the whole design
# again (3.3 million markers at its first iteration in T6's trial).

# Extraction drops the router's patches (the small shapes that meet minimum
# area and corner rules) from the database. The layout is therefore saved
# before each extraction: 5_2_route_drt.odb as routed, and
# 5_2_route_repaired.odb once the repair is routed. T9's repaired layout
# was written after its last extraction and reached sign-off without
# patches (sign-off's routing check: 25,653 minimum-area findings on M2 and
# 12,376 corner-spacing findings on M2 to M7).
set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
set repaired_db [file join $::env(RESULTS_DIR) 5_2_route_repaired.odb]

# In T14 the router's second pass wrote the block back with no wire on any
# of the 2,827 clock nets, whose fixed wires the first pass had kept. Every
# clock wire is therefore read here, before extraction drops its patches,
# and each one that the second pass leaves missing is encoded again.
source [file join [file dirname [info script]] fixed_wires.tcl]
set clock_ops {}
dict for {name item} [clock_tree_nets] {
  set net [lindex $item 0]
  if {[$net getWire] ne "NULL"} {
    dict set clock_ops $name [wire_ops [$net getWire]]
  }
}
file delete $repaired_db
set failed_mark [file join $::env(RESULTS_DIR) 5_2_route_eco_failed.txt]
file delete $failed_mark

# The routing step sets no cells aside, unlike the flow's repair steps. In
# T7 the repair without this line chose a weak delay cell (HB1xp67) as a
# repeater on a share bank's input, 262 ps of slew and -48.9 ps of setup.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# One set of extraction rules serves both corners. Each corner reads the
# result, since a single read annotates only one of them.
proc annotate {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  puts "route_post: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

define_process_corner -ext_model_index 0 X
annotate
report_state "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Transitions first, then setup, then hold. Buffer removal crashed the
# resizer on a routed database (UnbufferMove, in
# estimateSlewsAfterBufferRemoval), so setup repair only sizes and adds. The
# margins cover the difference between this extraction and sign-off's, and
# hold keeps the 5 ps that flat timing at the top takes.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells may move: the cells that kept their place and
# size are locked while the others are legalized, and placed again
# afterwards. In T8 the resized cells were locked too, and one OR4 upsized
# in place overlapped a flop, which stopped the filler step.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex $before($name) 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, moved or resized cell are routed again.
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
# The clock wires are fixed, so the router cannot move them to clear a
# violation beside a signal's pin. The nets of any violation that it left
# are routed again with the repair's nets, clock nets among them.
set leftover 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "route_post: no violation report at $drc_report"
}
set file [open $drc_report]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [lrange [split [string trim $line]] 1 end] {
    if {![regexp {^net:(.*)$} $source - name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
      dict set touched $name $net
      incr leftover
    }
  }
}
close $file
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 920 "route_post: $changed cells new or changed, [dict size $touched] nets to route again, $leftover of them from the router's violations"

global_route -end_incremental -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Clock nets off their layers
# ----------------------------------------------------------------------------

# The procedures for clock nets and guides come from route_guides.tcl, which
# ran in this session before the first pass. A clock wire off its layers
# counts as pin access within 1 um of one of the net's own pins, as in the
# clock layer check.
proc stray_clock_nets {nets} {
  set window [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set strays {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {name item} $nets {
    lassign $item net leaf
    set allowed [expr {$leaf ? {M2 M3 M4 M5} : {M6 M7}}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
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
    set stray 0
    $iterator begin $wire
    while {!$stray && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in $allowed} {
          continue
        }
        set access 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set access 1
            break
          }
        }
        if {!$access} {
          set stray 1
          break
        }
      }
    }
    if {$stray} {
      lappend strays $net $leaf
    }
  }
  return $strays
}

# The clock nets off their layers are counted, and no longer routed again.
# In T9 this step routed the 134 such nets again with guides over their own
# box on their own layers: 114 were still off their layers afterwards, and
# nets on the clock path of one scan path's capture register came out up
# to 15 um longer (clknet_2_1_0_clk_trunk 125.4 to 140.3 um,
# clknet_4_6_0_clk_trunk 48.5 to 58.3 um). That scan path then set the
# repaired layout's worst hold at FF, +4.9 ps at sign-off, where the layout
# as first routed had +8.0 ps on its worst path; the hold repair had run
# before these nets were routed again.
set strays [stray_clock_nets [clock_tree_nets]]
utl::info FLW 932 "route_post: [expr {[llength $strays] / 2}] clock nets off their layers, not routed again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {[dict size $touched]} {
  # A router error here (such as DRT-1231, a pin without an access point)
  # leaves the layout unfinished. It is marked, and route_fix.tcl then takes
  # the layout saved before the repair.
  set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
  file delete $eco_report
  if {[catch {detailed_route {*}[lreplace $::all_args 1 1 $eco_report]} message]} {
    set mark [open $failed_mark w]
    puts $mark $message
    close $mark
    utl::warn FLW 929 "route_post: the router stopped on the repaired layout: $message"
    return
  }
  # The router writes its last violations to the report, which stays empty
  # when it finished clean. A layout that it left with violations, or a
  # report that is missing, is marked like a stop.
  if {![file exists $eco_report]} {
    set verdict "no violation report at $eco_report"
  } else {
    set eco_violations [regexp -all -line {^violation type:} [read [open $eco_report]]]
    set verdict [expr {$eco_violations ? "$eco_violations violations left in $eco_report" : ""}]
  }
  if {$verdict ne ""} {
    set mark [open $failed_mark w]
    puts $mark $verdict
    close $mark
    utl::warn FLW 933 "route_post: the repaired layout is not clean: $verdict"
    return
  }
  set restored 0
  set moved 0
  dict for {name ops} $clock_ops {
    set net [$block findNet $name]
    if {[dict exists $touched $name]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      encode_wire $net $ops FIXED
      incr restored
    } elseif {[wire_geometry [wire_ops [$net getWire]]] ne [wire_geometry $ops]} {
      incr moved
    }
  }
  utl::info FLW 947 "route_post: [dict size $clock_ops] clock wires saved, $restored encoded again, $moved changed by the second pass"
  if {$moved} {
    utl::warn FLW 948 "route_post: the second pass changed $moved fixed clock wires"
  }
  global_connect
  orfs_write_db $repaired_db
  annotate
  report_state "repaired"
  set strays [stray_clock_nets [clock_tree_nets]]
  utl::info FLW 922 "route_post: [expr {[llength $strays] / 2}] clock nets off their layers after routing again"
}
