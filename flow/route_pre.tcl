# ============================================================================
# route_pre.tcl
# Routing layers and the clock trunk rule before global routing
# ============================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# M6 and M7 lose a third of their tracks to the straps already, and the tree
# above its leaves has no other layer, so the router keeps more of the rest
# there than placement assumed.
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10

# Repair after global routing aims under the transition limits by a margin,
# since sign-off reads extracted wires at SS. Without it, 421 pins of the
# first routed trial were up to 100 ps over 120 ps. The margin is the largest
# ratio seen between this stage's estimate and sign-off's extraction: T8's
# 35 pins over 120 ps at sign-off read 83 to 95 ps here, up to 1.46 times
# less (the clock gates' test-enable nets, 100 um of M2 to M4 each), under
# the 96 ps that a margin of 20 aimed at.
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# The tree's nets above its leaves, from each clock pin's buffer to the last
# buffers, get double spacing on M6 and M7. The width stays at the minimum,
# since the deck rejects M6 and M7 wires at an even multiple of it (M6.W.3,
# M7.W.3) and the width table's next step is five times it. A net that
# drives a buffer is above the last buffer level, whatever else it drives,
# and nets that drive only clock gates, registers and SRAM clock pins are
# leaf nets. A buffer or inverter whose output drives nothing is a load that
# the tree builder added for balance, not a level.
set block [ord::get_db_block]
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width *1
set trunk 0
foreach port {clk ring_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 1
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          set leaf 0
          lappend pending $output
        }
      }
    }
    if {!$leaf} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk
    }
  }
}
utl::info FLW 912 "route_pre: $trunk clock nets above the leaves on the trunk rule"
