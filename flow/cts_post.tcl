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

# Each SRAM clock pin gets a buffer of its own, fed from the input of the
# ungated leaf buffer nearest to the pin (one that clocks registers or clock
# gates) and placed halfway between the two, so the SRAM is clocked about
# when the registers are. The read-data registers and their gates sit
# wherever their loads pulled them, often far from the SRAM, so their gate's
# clock is no tap.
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
    if {$sinks && $driver ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]
        && ![string match sram_clock_buffer_* [[$driver getInst] getName]]} {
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
  lassign [$leaf getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 911 [format "cts_post: %s/%s through %s beside %s, %.1f um away" $name $pin_name \
    [$buffer getName] [$leaf getName] [expr {[lindex $nearest 0] / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

# The builder's last tree level drives up to 18 buffers over as much as
# 190 um, and in T5 such nets reached 157 ps of clock slew at SS and pulled
# their registers 40 ps late. A trunk net whose slew at any load is over
# TRUNK_SLEW_TARGET, or with more than TRUNK_FANOUT loads, is split in two
# halves along its longer side, and the second half gets a copy of the
# driver. Each driver then stands at the centre of its half. Only the last
# trunk level is split: higher up, a copy far from its sibling lengthened the
# net above more than it relieved the one below.
proc trunk_nets {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers 0
    set above 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          incr buffers
          lappend pending $output
          foreach below [$output getITerms] {
            if {![$below isOutputSignal] && [regexp {^(BUF|CLKBUF)} [[[$below getInst] getMaster] getName]]} {
              set above 1
            }
          }
        }
      }
    }
    set driver [driver_of $net]
    if {$buffers && !$above && $driver ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend found $net
    }
  }
  return $found
}

proc load_slew {net} {
  set worst 0.0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "cts_post: no timing pin for [[$load getInst] getName]"
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc split_trunk {net index} {
  set block [ord::get_db_block]
  set driver [[driver_of $net] getInst]
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      set box [[$load getInst] getBBox]
      lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$index"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load [lrange $sorted $half end] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach inst [list $driver $copy] group [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

set splits 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set before $splits
  foreach port {clk ring_clk} {
    foreach net [trunk_nets $port] {
      # a pin's own buffer stays where it is, and two loads are no split
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads < 3 || [[[driver_of $net] getInst] getPlacementStatus] eq "LOCKED"} {
        continue
      }
      set slew [load_slew $net]
      if {$slew > $::env(TRUNK_SLEW_TARGET) || $loads > $::env(TRUNK_FANOUT)} {
        utl::info FLW 916 [format "cts_post: %s split, %d loads, %.1f ps" [$net getName] $loads $slew]
        split_trunk $net $splits
        incr splits
      }
    }
  }
  if {$splits == $before} {
    break
  }
}
global_connect
detailed_placement
utl::info FLW 917 "cts_post: $splits trunk nets split"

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
# Ungated registers
# ----------------------------------------------------------------------------

# Every clock gate drives its registers straight, and the builder balances
# the gates' clock pins against the ungated registers, so those registers are
# clocked a gate delay and more ahead of the rest. Their branch gets delay
# buffers at its root until the middle of their arrivals is within half a
# buffer of the gated registers' middle, which sets the skew.
proc arrival_spans {clock} {
  set gated {}
  set ungated {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gated $arrival
    } else {
      lappend ungated $arrival
    }
  }
  if {![llength $gated] || ![llength $ungated]} {
    return {0 0 0 0}
  }
  return [list [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] \
    [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated]]
}

proc ungated_root {port} {
  set block [ord::get_db_block]
  set input [$block findInst ${port}_input_buffer]
  foreach pin [all_registers -clock_pins -clock $port] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set above [driver_of [[$inst findITerm A] getNet]]
      if {$above eq "NULL" || [$above getInst] eq $input} {
        return $inst
      }
      set driver $above
    }
  }
  return NULL
}

foreach port {clk ring_clk} {
  set root [ungated_root $port]
  if {$root eq "NULL"} {
    continue
  }
  for {set added 0} {$added < 8} {incr added} {
    lassign [arrival_spans $port] gated_low gated_high ungated_low ungated_high
    set offset [expr {($gated_low + $gated_high - $ungated_low - $ungated_high) / 2.0}]
    if {$offset <= $::env(CLOCK_DELAY_STEP) / 2.0} {
      break
    }
    set root_pin [get_pins [$root getName]/A]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$root getLocation] root_x root_y
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $root_pin \
      -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
      -buffer_name ${port}_ungated_delay_$added -net_name ${port}_ungated_delay_$added
    estimate_parasitics -placement
  }
  utl::info FLW 915 [format "cts_post: %s ungated registers behind %d delay buffers, gated %.1f to %.1f ps, ungated %.1f to %.1f ps" \
    $port $added {*}[arrival_spans $port]]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
