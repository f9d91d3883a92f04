# ============================================================================
# eco.tcl
# Functional ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set flow_dir [file dirname [info script]]
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# The clock tree's procedures from the routing stage, without its guide edits
set text [read [open [file join $flow_dir route_guides.tcl]]]
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc } $command]} {
      eval $command
    }
    set command ""
  }
}
source [file join $flow_dir fixed_wires.tcl]

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------

# Every clock wire is read before any extraction, which drops the router's
# patches from fixed wires.
set clock_ops {}
dict for {name item} [clock_tree_nets] {
  set net [lindex $item 0]
  if {[$net getWire] ne "NULL"} {
    dict set clock_ops $name [wire_ops [$net getWire]]
  }
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc net_signature {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set net_pins([$net getName]) [net_signature $net]
  }
}

# Fill goes while cells are placed, and comes back where it still fits.
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 961 "eco: [dict size $clock_ops] clock wires read, [llength $fillers] fill cells lifted ([elapsed])"

source [file join $flow_dir fastroute.tcl]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source [file join $flow_dir eco_patch.tcl]
source [file join $flow_dir eco_scan.tcl]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# New cells start at the mean of the pins they connect to, and only they
# move when the placement is legalized.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_cells [concat $::new_registers $::copied $::ties]
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ([info exists ::is_new($other_inst)] && ![info exists placed($other_inst)])} {
          continue
        }
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      set placed($inst) 1
    }
  }
}

# One site of padding on each side leaves the new cells' pins room for
# access, since E1's router left 895 shorts between new nets.
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}

set locked {}
foreach inst [$block getInsts] {
  if {![info exists ::is_new($inst)] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $locked {
  [lindex $item 0] setPlacementStatus [lindex $item 1]
}
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}
utl::info FLW 962 "eco: [llength $new_cells] new cells placed ([elapsed])"

source [file join $flow_dir eco_route.tcl]
