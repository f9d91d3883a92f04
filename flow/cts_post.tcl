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
# Ungated registers
# ----------------------------------------------------------------------------

# The builder gives the ungated registers a tree of their own beside the
# gates' tree. Its clusters are fine, but above them it is a few long nets
# across the die (up to 12 buffers over 128 by 108 um and 130 ps in T6), and
# its delay buffers at the root could only centre it on the gated registers.
# Each of its last buffers is moved onto the output of the nearest buffer
# that drives clock gates, where it stands in for a gate's delay, and the
# rest of that tree goes.
proc gate_leaf_buffers {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set gates 0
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
      } elseif {[string match ICG* $master]} {
        incr gates
      }
    }
    set driver [driver_of $net]
    if {$gates && $driver ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend found [$driver getInst]
    }
  }
  return $found
}

# Buffers of the ungated registers' tree that drive registers straight,
# with their other loads
proc register_drivers {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]] && [is_register_clock $load]} {
        lappend registers $load
      }
    }
    set driver [driver_of $net]
    if {[llength $registers] && $driver ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend found [list [$driver getInst] [expr {[llength $registers] < [llength [$net getITerms]] - 1}] $registers]
    }
  }
  return $found
}

proc reaches_sink {net} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [is_register_clock $load]} {
      return 1
    }
    if {[regexp {^(BUF|CLKBUF|INV|CKINV)} [$master getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_sink [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

proc destroy_branch {inst} {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set net [$output getNet]
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        destroy_branch [$load getInst]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } else {
    odb::dbInst_destroy $inst
  }
}

proc remove_dead_branches {port} {
  set removed 0
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[reaches_sink $output]} {
        lappend pending $output
      } else {
        destroy_branch $inst
        incr removed
      }
    }
  }
  return $removed
}

set register_master [[ord::get_db] findMaster $::env(CLOCK_REGISTER_BUFFER)]
foreach port {clk ring_clk} {
  set leaves [gate_leaf_buffers $port]
  set moved 0
  foreach item [register_drivers $port] {
    lassign $item buffer mixed registers
    lassign [$buffer getLocation] x y
    if {$mixed} {
      set xs [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    if {$nearest eq ""} {
      error "cts_post: no buffer drives a clock gate on $port"
    }

    # a buffer that also drives buffers keeps them, and its registers get a
    # buffer of their own at their centre
    if {$mixed} {
      set buffer [odb::dbInst_create $block $register_master ${port}_register_buffer_$moved]
      set net [odb::dbNet_create $block ${port}_register_clock_$moved]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      set input [$buffer findITerm A]
      $input disconnect
      $buffer rename ${port}_register_buffer_$moved
    }

    # A register buffer on a gates' net would make that net drive a buffer,
    # so it would count as a net above the leaves and belong on M6 and M7
    # with its gates' pins. The register buffer gets a driver of its own
    # instead, a copy of the nearest last-level buffer fed from that
    # buffer's input, so every net of the level holds gates or one buffer.
    set leaf [lindex $nearest 1]
    set driver [odb::dbInst_create $block [$leaf getMaster] ${port}_register_driver_$moved]
    set feed [odb::dbNet_create $block ${port}_register_feed_$moved]
    $feed setSigType CLOCK
    [$driver findITerm A] connect [[$leaf findITerm A] getNet]
    [$driver findITerm Y] connect $feed
    [$buffer findITerm A] connect $feed
    lassign [$buffer getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
  }

  # What no longer reaches a register, gate or SRAM goes: the tree above
  # the moved buffers and its dummy loads. Dummy loads on live nets stay.
  set removed [remove_dead_branches $port]
  utl::info FLW 919 "cts_post: $port, $moved register buffers moved to the gates' level with drivers of their own, $removed buffers removed"
}
global_connect

# ----------------------------------------------------------------------------
# Gates on trunk nets
# ----------------------------------------------------------------------------

# The builder can hang a gate on a net of the level above the leaves, next
# to buffers of the tree. In T8's first tree stage one such gate clocked its
# two registers 29 ps before every other register (skew 70.5 ps at SS
# against 49.4 ps without them). Such a gate moves onto the output of the
# nearest buffer that drives only gates and registers.
proc is_tree_buffer {inst} {
  return [expr {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
    && ![string match *_register_buffer_* [$inst getName]]}]
}

proc drives_tree_buffer {net} {
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [is_tree_buffer [$load getInst]]} {
      return 1
    }
  }
  return 0
}

foreach port {clk ring_clk} {
  set leaves {}
  set stranded {}
  foreach buffer [gate_leaf_buffers $port] {
    set net [[$buffer findITerm Y] getNet]
    if {![drives_tree_buffer $net]} {
      lappend leaves $buffer
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        lappend stranded [$load getInst]
      }
    }
  }
  foreach gate $stranded {
    lassign [$gate getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    if {$nearest eq ""} {
      error "cts_post: no leaf buffer on $port for [$gate getName]"
    }
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect [[[lindex $nearest 1] findITerm Y] getNet]
    utl::info FLW 923 [format "cts_post: %s moved from a trunk net to %s, %.1f um away" [$gate getName] \
      [[lindex $nearest 1] getName] [expr {[lindex $nearest 0] / double([$block getDbUnitsPerMicron])}]]
  }
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own, fed from the input of the
# last-level buffer nearest to the pin (one that clocks gates) and placed
# halfway between the two, so the SRAM is clocked about
# when the registers are. The read-data registers and their gates sit
# wherever their loads pulled them, often far from the SRAM, so their gate's
# clock is no tap.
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
  foreach leaf [gate_leaf_buffers $port] {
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
# Clock pin trunks
# ----------------------------------------------------------------------------

# Each clock pin's buffer drives a long net to its tree's root (86 um for
# clk and 83 um for ring_clk in T6, 84 ps at ring_clk's root). Where that
# net is over TRUNK_SLEW_TARGET, a buffer stands halfway along it.
estimate_parasitics -placement
foreach port {clk ring_clk} {
  set net [$block findNet ${port}_trunk]
  set loads {}
  set slew 0.0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set pin_slew [get_property [sta::find_pin [lindex $loads end]] slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  if {$slew <= $::env(TRUNK_SLEW_TARGET)} {
    continue
  }
  set input [$block findInst ${port}_input_buffer]
  lassign [$input getLocation] x0 y0
  set xs {}
  set ys {}
  foreach pin $loads {
    lassign [[$block findInst [file dirname $pin]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {($x0 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {($y0 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell $::env(CLOCK_INPUT_BUFFER) -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name ${port}_trunk_repeater -net_name ${port}_trunk_repeated
  utl::info FLW 921 [format "cts_post: %s trunk at %.1f ps, repeater at %.1f %.1f" $port $slew $x $y]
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
      if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] && ![string match *_register_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          incr buffers
          lappend pending $output
          foreach below [$output getITerms] {
            if {![$below isOutputSignal] && [regexp {^(BUF|CLKBUF)} [[[$below getInst] getMaster] getName]]
                && ![string match *_register_buffer_* [[$below getInst] getName]]} {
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

# A leaf net of a last-level buffer is split the same way when its slew is
# over LEAF_SLEW_TARGET. In T8's first tree stage one such net drove eight
# gates over 37.7 um at 69.2 ps, and the next worst was 52.8 ps.
proc leaf_nets {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [is_tree_buffer [$load getInst]]} {
        incr buffers
        set output [[[$load getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    set driver [driver_of $net]
    if {!$buffers && $driver ne "NULL" && [is_tree_buffer [$driver getInst]]
        && ![string match sram_clock_buffer_* [[$driver getInst] getName]]} {
      lappend found $net
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Leaf nets across an SRAM
# ----------------------------------------------------------------------------

# The SRAMs obstruct M1 to M4 and carry straps on M5, so a leaf net whose
# loads lie on both sides of one must cross it on M6, off the leaf layers.
# Routed alone from T10's global route, four such nets ran about 17 um each
# on M6: last-level buffers with gates either side of a key share SRAM, and
# the ring node's registers either side of the hash-subkey 0 SRAM. Loads are
# grouped by the gap between SRAM columns in which they stand, and each gap
# other than the driver's gets a copy of the driver at the centre of its
# loads.
set ::sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_boxes [$inst getBBox]
  }
}

# Index of the gap between SRAM columns at a point, or empty outside them
proc sram_gap {x y} {
  set inside 0
  set gap 0
  foreach box $::sram_boxes {
    if {$y >= [$box yMin] && $y <= [$box yMax]} {
      set inside 1
      if {[$box xMax] <= $x} {
        incr gap
      }
    }
  }
  return [expr {$inside ? $gap : ""}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_level {inst} {
  if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

# Nets of buffers that drive no further buffer
proc buffer_leaf_nets {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [is_level [$load getInst]]} {
        incr buffers
        lappend pending [[[$load getInst] findITerm Y] getNet]
      }
    }
    set driver [driver_of $net]
    if {!$buffers && $driver ne "NULL" && [is_level [$driver getInst]]
        && ![string match sram_clock_buffer_* [[$driver getInst] getName]]} {
      lappend found $net
    }
  }
  return $found
}

set sides 0
foreach port {clk ring_clk} {
  foreach net [buffer_leaf_nets $port] {
    set driver [[driver_of $net] getInst]
    set own [sram_gap {*}[centre $driver]]
    set groups {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [centre [$load getInst]] x y
      set gap [sram_gap $x $y]
      if {$gap eq "" || $own eq ""} {
        set gap $own
      }
      dict lappend groups $gap [list $load $x $y]
    }
    if {[dict size $groups] < 2} {
      continue
    }

    # The driver keeps its own gap's loads, or the largest group if it has none
    if {![dict exists $groups $own]} {
      set own ""
      dict for {gap group} $groups {
        if {$own eq "" || [llength $group] > [llength [dict get $groups $own]]} {
          set own $gap
        }
      }
      set group [dict get $groups $own]
      $driver setLocation [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      $driver setPlacementStatus PLACED
    }
    dict for {gap group} $groups {
      if {$gap eq $own} {
        continue
      }
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_side_$sides"]
      set copy_net [odb::dbNet_create $block "[$net getName]_side_$sides"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      $copy setPlacementStatus PLACED
      utl::info FLW 934 [format "cts_post: %s has %d loads across an SRAM, given to %s" \
        [$net getName] [llength $group] [$copy getName]]
      incr sides
    }
  }
}
utl::info FLW 935 "cts_post: $sides buffer copies for leaf nets across an SRAM"

set splits 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set before $splits
  foreach port {clk ring_clk} {
    foreach net [leaf_nets $port] {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads < 3 || [[[driver_of $net] getInst] getPlacementStatus] eq "LOCKED"} {
        continue
      }
      set slew [load_slew $net]
      if {$slew > $::env(LEAF_SLEW_TARGET)} {
        utl::info FLW 924 [format "cts_post: leaf %s split, %d loads, %.1f ps" [$net getName] $loads $slew]
        split_trunk $net $splits
        incr splits
      }
    }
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

# The copies load the net above them. In T8's second tree stage one such net
# took three copies and read 64.4 ps at a copy's input, with its buffer at
# the corner of its loads next to its own input. Each net that took copies
# and is over TRUNK_SLEW_TARGET gets its buffer at the centre of its loads
# (39.3 ps there, and 43.8 ps on the net above it).
estimate_parasitics -placement
set parents {}
foreach inst [$block getInsts] {
  if {[string match *_split_* [$inst getName]] && [is_tree_buffer $inst]} {
    set parent [[$inst findITerm A] getNet]
    dict set parents [$parent getName] $parent
  }
}
set centred 0
dict for {name parent} $parents {
  set driver [driver_of $parent]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]] || [load_slew $parent] <= $::env(TRUNK_SLEW_TARGET)} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [$parent getITerms] {
    if {![$load isOutputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  [$driver getInst] setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr centred
}
global_connect
detailed_placement
utl::info FLW 917 "cts_post: $splits trunk nets split, $centred buffers above them centred"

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
# Arrivals
# ----------------------------------------------------------------------------

# For the record, the spans of the gated and the ungated registers' arrivals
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
    error "cts_post: no gated or no ungated registers on $clock"
  }
  return [list [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] \
    [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated]]
}

foreach port {clk ring_clk} {
  utl::info FLW 915 [format "cts_post: %s gated registers %.1f to %.1f ps, ungated %.1f to %.1f ps" \
    $port {*}[arrival_spans $port]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
