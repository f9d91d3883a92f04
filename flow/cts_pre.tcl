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

# The wrapper's gate is the smallest, and it would drive each gated branch's
# trunk with a slew far over the clock limit. Every gate takes the clock
# buffers' Vt and a strong size before the tree is built.
#
# Each gate also moves to the centre of the registers that it clocks, where
# the builder puts the root of its branch, so that the gate drives no long
# wire to it. Its enable path has the rest of the cycle to cover the step.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set box [[$load getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
  incr gates
}
utl::info FLW 913 "cts_pre: $gates clock gates now [$gate_master getName], each at the centre of its registers"
