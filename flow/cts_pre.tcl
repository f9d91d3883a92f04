# ============================================================================
# cts_pre.tcl
# SRAM clock pins and clock input buffers before the tree
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers around them. The SRAM clock pins leave their net
# here and join the register tree once it is built.

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {[llength $port] && [get_property [lindex $port 0] is_register_clock] && [$iterm getNet] ne "NULL"} {
      set clock_pins [[$iterm getNet] getBTerms]
      if {[llength $clock_pins] != 1} {
        error "cts_pre: [$inst getName] is not clocked straight from a clock pin"
      }
      lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[lindex $clock_pins 0] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 910 "cts_pre: [llength $sram_clock_pins] SRAM clock pins off the clock"

# ----------------------------------------------------------------------------
# Clock input buffers
# ----------------------------------------------------------------------------

# Each clock pin drives one strong buffer beside it, so that the trunk to the
# root near the die centre is not driven by the pin's own weak driver.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_INPUT_BUFFER)]
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set trunk [odb::dbNet_create $block ${port}_trunk]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  set buffer [odb::dbInst_create $block $master ${port}_input_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $trunk
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The builder stops at the clock gates, and each gate drives its registers
# straight. A gate with more than CLOCK_GATE_SINKS registers, or with
# registers more than CLOCK_GATE_SPAN apart, is cloned, one copy for each
# group of registers that lie close together, placed at the group's centre.
# The copies share the original's clock, enable and test enable. Left to the
# builder, the gated branches were three buffers deep and the tree's
# insertion delay was 500 ps at SS.
proc sink_groups {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 $half-1] $limit $span] \
    [sink_groups [lrange $sorted $half end] $limit $span]]
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set limit $::env(CLOCK_GATE_SINKS)
set span  [expr {round($::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
set gates {}
set clones 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach load [$gated_net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set box [[$load getInst] getBBox]
    lappend sinks [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set index 0
  foreach group [sink_groups $sinks $limit $span] {
    if {$index == 0} {
      set gate $inst
      set net $gated_net
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $net setSigType [$gated_net getSigType]
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
global_connect

# Each gate is sized for its registers. With one size for all, T5's gates
# took 19 ps with one register and 33 ps with sixteen, 14 ps of the skew.
# CLOCK_GATE_SIZES lists the most registers each master serves, and the
# smallest serves only registers within CLOCK_GATE_SHORT_SPAN um.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set registers [expr {[llength [$gated getITerms]] - 1}]
  foreach {most name} $::env(CLOCK_GATE_SIZES) {
    if {$registers <= $most} {
      break
    }
  }

  # a few registers far apart are a long wire, which the smallest gate
  # cannot drive (T7: an ICGx2 over two registers 19.7 by 19.4 um apart,
  # 133.8 ps of slew), so such a gate takes the next size
  set box [$gated getTermBBox]
  if {$name eq [lindex $::env(CLOCK_GATE_SIZES) 1]
      && max([$box dx], [$box dy]) > $::env(CLOCK_GATE_SHORT_SPAN) * [$block getDbUnitsPerMicron]} {
    set name [lindex $::env(CLOCK_GATE_SIZES) 3]
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cts_pre: no master $name"
  }
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
  }
}
# The builder would move each clock pin's buffer to the root of its tree,
# which leaves the pin's own driver a long wire.
detailed_placement
foreach port {clk ring_clk} {
  [$block findInst ${port}_input_buffer] setPlacementStatus LOCKED
}
# The copies share one enable and one test enable net each, up to a few
# dozen pins across the die, which the repair of the placement stage never
# saw. Transitions and loads are repaired here, with the margin of the later
# stages.
set ::env(SLEW_MARGIN) $::env(TREE_SLEW_MARGIN)
estimate_parasitics -placement
repair_design
detailed_placement

utl::info FLW 913 "cts_pre: [llength $gates] clock gates and $clones copies, each at the centre of its registers"
