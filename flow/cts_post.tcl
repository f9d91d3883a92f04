# ============================================================================
# cts_post.tcl
# SRAM clocks, scan order, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
  return [expr {[llength $port] && [get_property [lindex $port 0] is_register_clock]}]
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own, placed beside the ungated
# leaf buffer nearest to the pin (one that clocks registers or clock gates)
# and fed from that leaf buffer's input, so the SRAM is clocked about when
# the ungated registers and clock gates are. The read-data registers and
# their gates sit wherever their loads pulled them, often far from the SRAM,
# so their gate's clock is no tap.
proc ungated_leaf_buffers {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [driver_of $net]
    set sinks 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match ICG* $master] || [is_register_clock $load]} {
        incr sinks
      }
    }
    if {$sinks && $driver ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend found [$driver getInst]
    }
  }
  return $found
}

global sram_clock_pins
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach item $sram_clock_pins {
  lassign $item name pin_name port
  set macro [$block findInst $name]
  set pin [$macro findITerm $pin_name]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [ungated_leaf_buffers $port] {
    if {[driver_of [[$leaf findITerm A] getNet]] eq "NULL"} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  if {$nearest eq ""} {
    error "cts_post: no ungated tree found for $name"
  }
  set leaf [lindex $nearest 1]
  set tap [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 911 [format "cts_post: %s/%s through %s beside %s, %.1f um away" $name $pin_name \
    [$buffer getName] [$leaf getName] [expr {[lindex $nearest 0] / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
