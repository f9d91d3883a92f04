# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

# Sourced after global placement. The scan flops are cut by x into one
# column a chain, west to east in the order of the scan pins, with chain
# lengths within one flop. Each chain runs south through the west half of its
# column and back north through the east half, so both of its ends lie near
# the north edge where its pins are.

source [file join [file dirname [info script]] netlist_paths.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]

set chains        $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]

# Bands of eight rows keep the step between neighbours near 2 um.
set ::band 2.16

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Wrappers
# ----------------------------------------------------------------------------

set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set reset_paths [module_paths $netlist $::env(DESIGN_NAME) reset_sync]
set sync_paths  [module_paths $netlist $::env(DESIGN_NAME) sync_2ff]

proc under {name paths} {
  foreach path $paths {
    if {[string first "$path/" $name] == 0} {
      return $path
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock port behind a net, through clock gates and buffers. The tree is
# not built yet, so an inverter here would be a falling-edge domain that the
# lockup rule below does not cover.
set ::clock_sources {}
proc clock_source {net} {
  set name [$net getName]
  if {[dict exists $::clock_sources $name]} {
    return [dict get $::clock_sources $name]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[string match BUF* $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    } else {
      error "scan_stitch: clock net $name is driven by $master"
    }
  }
  dict set ::clock_sources $name $source
  return $source
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set scan_cells {}
set excluded {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set reset_path [under $name $reset_paths]
  if {[$inst findITerm SI] eq "NULL"} {
    if {$reset_path ne ""} {
      lappend excluded [list $name $master "reset synchronizer $reset_path"]
    } else {
      lappend excluded [list $name $master "asynchronous clear, no scan twin"]
    }
    continue
  }
  if {$reset_path ne ""} {
    error "scan_stitch: $name in reset synchronizer $reset_path is a scan flop"
  }
  lassign [inst_centre $inst] x y
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  lappend scan_cells [list $inst $x $y $domain]
}

set domains {}
foreach cell $scan_cells {
  dict lappend domains [lindex $cell 3] $cell
}
if {![dict exists $domains clk]} {
  error "scan_stitch: no scan flop on clk"
}
set core_cells [dict get $domains clk]
set other_domains [lsearch -all -inline -not -exact [dict keys $domains] clk]
if {[llength $other_domains] > 1} {
  error "scan_stitch: more than one domain besides clk ($other_domains)"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Bands of fixed height, walked north to south or south to north, each band
# in the other direction from the one before.
proc serpentine {cells southward} {
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y
    set row [expr {int(floor($y / $::band))}]
    if {$southward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $cell]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc u_turn {cells} {
  set sorted [lsort -real -index 1 $cells]
  set half [expr {[llength $sorted] / 2}]
  return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] [serpentine [lrange $sorted $half end] 0]]
}

set total [llength $scan_cells]
set base  [expr {$total / $chains}]
set extra [expr {$total % $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length($chain) [expr {$base + ($chain < $extra)}]
}

# The ring domain is too small for a chain of its own, since every chain must
# hold about a sixteenth of the flops. It joins the chain whose column holds
# its centre, right after that chain's first flop, so that every scan pin
# stays on the core clock, and a lockup latch stands at each end of it.
set core_sorted [lsort -real -index 1 $core_cells]
set ring_chain -1
set ring_cells {}
if {[llength $other_domains]} {
  set ring_cells [serpentine [dict get $domains $other_domains] 1]
  set ring_x 0.0
  foreach cell $ring_cells {
    set ring_x [expr {$ring_x + [lindex $cell 1]}]
  }
  set ring_x [expr {$ring_x / [llength $ring_cells]}]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$start + $length($chain)}]
    set edge [lindex $core_sorted [expr {min($start, [llength $core_sorted]) - 1}] 1]
    if {$ring_x <= $edge || $chain == $chains - 1} {
      set ring_chain $chain
      break
    }
  }
  if {[llength $ring_cells] >= $length($ring_chain)} {
    error "scan_stitch: [llength $ring_cells] $other_domains flops do not fit in one chain of $length($ring_chain)"
  }
}

# The hook runs inside a procedure of the flow, and the procedures below
# share the order.
global order
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count $length($chain)
  if {$chain == $ring_chain} {
    set count [expr {$count - [llength $ring_cells]}]
  }
  set column [u_turn [lrange $core_sorted $start [expr {$start + $count - 1}]]]
  if {$chain == $ring_chain} {
    set column [concat [lrange $column 0 0] $ring_cells [lrange $column 1 end]]
  }
  set order($chain) $column
  set start [expr {$start + $count}]
}

# Each synchronizer's first stage goes straight ahead of its second stage,
# so its output reaches only that stage and no chain ends on it.
proc find_position {name} {
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set index [lsearch -exact -index 0 [lmap cell $::order($chain) {list [[lindex $cell 0] getName]}] $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  error "scan_stitch: $name is in no chain"
}
proc swap {first second} {
  lassign $first chain1 index1
  lassign $second chain2 index2
  set cell1 [lindex $::order($chain1) $index1]
  set cell2 [lindex $::order($chain2) $index2]
  if {[lindex $cell1 3] ne [lindex $cell2 3]} {
    error "scan_stitch: swapping [[lindex $cell1 0] getName] and [[lindex $cell2 0] getName] mixes domains"
  }
  lset ::order($chain1) $index1 $cell2
  lset ::order($chain2) $index2 $cell1
}
set first_stages {}
foreach path $sync_paths {
  set stage1 [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "$path/stage1*"]
  set stage2 [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "$path/stage2*"]
  if {[llength $stage1] != 1 || [llength $stage2] != 1} {
    error "scan_stitch: $path has no single first and second stage"
  }
  lappend first_stages [lindex $stage1 0]
  set second [find_position [lindex $stage2 0]]
  lassign $second chain index
  set domain [lindex $::order($chain) $index 3]
  while {$index == 0 || [lindex $::order($chain) $index-1 3] ne $domain} {
    swap [list $chain $index] [list $chain [expr {$index + 1}]]
    incr index
  }
  if {[lindex $::order($chain) $index-1 0] ne [$block findInst [lindex $stage1 0]]} {
    swap [find_position [lindex $stage1 0]] [list $chain [expr {$index - 1}]]
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set last [[lindex $order($chain) end 0] getName]
  if {$last in $first_stages} {
    error "scan_stitch: chain $chain ends on the synchronizer stage $last"
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Every scan input select and clock-gate test enable must come from the
# scan_enable pin, through the buffers and inverter pairs that placement's
# repair put on that net (a chain of some 30 buffers from the pin).
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "~" : ""}][$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return "[$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set enables 0
set gates 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set source [expr {$net eq "NULL" ? "nothing" : [net_source $net]}]
  if {$source ne "scan_enable"} {
    error "scan_stitch: [$inst getName]/SE comes from $source, not scan_enable"
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  } else {
    incr enables
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc near_port {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inset [expr {round(1.0 * $::dbu)}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $inset))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $inset))}]
  return [list $x $y]
}
proc place_new {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

set lockups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  # scan input buffer beside its pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set link [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $link
  place_new $buffer [near_port $port]

  set previous ""
  set index 0
  foreach cell $order($chain) {
    lassign $cell inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      # The latch is open while the launching clock is low, so the capturing
      # domain still sees the old bit however far apart the two trees are.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$index]
      set held [odb::dbNet_create $block scan_lockup_q_${chain}_$index]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      [$latch findITerm Q] connect $held
      lassign [inst_centre [lindex $previous 0]] x0 y0
      place_new $latch [list [expr {round(($x0 + $x) / 2.0 * $::dbu)}] [expr {round(($y0 + $y) / 2.0 * $::dbu)}]]
      lappend lockups [list $chain $index [$latch getName] [lindex $previous 3]]
      set link $held
    }
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_${chain}_$index]
      $output connect $link
    }
    set previous $cell
    incr index
  }

  # scan output buffer beside its pin, in place of the tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $port_net
  place_new $buffer [near_port $port]
}

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The chain list feeds the scan flush simulation. A flop's QN feeds the next
# scan input, so a bit leaves scan_out LENGTH shift clocks after it entered,
# inverted when LENGTH is odd. A lockup latch adds no shift clock.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of $::env(DESIGN_NAME), written by flow/scan_stitch.tcl"
puts $report "# chain N scan_in\[N\] scan_out\[N\] LENGTH INVERTED, then each cell from scan_in on:"
puts $report "# POSITION INSTANCE CLOCK, or lockup INSTANCE CLOCK"
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [llength $order($chain)]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $count [expr {$count % 2}]"
  set index 0
  foreach cell $order($chain) {
    foreach lockup $lockups {
      if {[lindex $lockup 0] == $chain && [lindex $lockup 1] == $index} {
        puts $report "  lockup [lindex $lockup 2] [lindex $lockup 3]"
      }
    }
    puts $report "  $index [[lindex $cell 0] getName] [lindex $cell 3]"
    incr index
  }
}
close $report

set report [open $::env(REPORTS_DIR)/scan_excluded.txt w]
puts $report "# Registers outside the scan chains of $::env(DESIGN_NAME), written by flow/scan_stitch.tcl"
puts $report "# INSTANCE MASTER REASON"
foreach item [lsort -index 0 $excluded] {
  puts $report [join $item " "]
}
close $report

set lengths [lsort -integer -unique [lmap chain [lsort -integer [array names order]] {llength $order($chain)}]]
utl::info FLW 905 "scan_stitch: $total flops in $chains chains of [join $lengths { or }], [llength $lockups] lockup latch(es), [llength $excluded] registers left out"
utl::info FLW 906 "scan_stitch: scan_enable reaches $enables scan flops and $gates clock gates"
if {$ring_chain >= 0} {
  utl::info FLW 907 "scan_stitch: chain $ring_chain carries [llength $ring_cells] $other_domains flops after its first flop"
}

# ----------------------------------------------------------------------------
# Mode net
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] mode_buffers.tcl]
