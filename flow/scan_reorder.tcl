# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# Sourced by the tree's hook before timing repair. A scan link between two
# flops on different leaves of the tree carries their whole skew into its
# hold check, and such links would take thousands of hold buffers. Each
# chain keeps its flops and lockup latch, and within each clock domain's
# part of it the flops that share a leaf net now follow each other, the
# leaves in the order in which the placed chain first reached them. The new
# chain list replaces the placed one.

set block [ord::get_db_block]

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers that drove only scan inputs are left without loads once those
# inputs move; they go, and so do the buffers behind them.
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [chain_driver $net]
    if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr ::scan_buffers_removed
    set net $input
  }
}

# ----------------------------------------------------------------------------
# Placed chains
# ----------------------------------------------------------------------------

set chains {}
set channel [open $::env(REPORTS_DIR)/scan_chains.txt r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^\s+lockup (\S+) (\S+)} $line -> name clock]} {
    dict lappend chains $chain [list lockup $name $clock]
  } elseif {[regexp {^\s+\d+ (\S+) (\S+)} $line -> name clock]} {
    dict lappend chains $chain [list flop $name $clock]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------

set links_before 0
set links_after 0
set ::scan_buffers_removed 0
dict for {chain cells} $chains {
  set parts {}
  set part {}
  foreach cell $cells {
    if {[lindex $cell 0] eq "lockup"} {
      lappend parts $part [list $cell]
      set part {}
    } else {
      lappend part $cell
    }
  }
  lappend parts $part

  set new_cells {}
  foreach part $parts {
    if {[lindex $part 0 0] eq "lockup"} {
      lappend new_cells {*}$part
      continue
    }
    set insts [lmap cell $part {$block findInst [lindex $cell 1]}]

    # A synchronizer's first stage must stay straight ahead of its second
    # stage, so that its output reaches no other flop. The pair moves as
    # one unit, grouped by its second stage's leaf.
    set units {}
    for {set index 0} {$index < [llength $part]} {incr index} {
      set cell [lindex $part $index]
      set next [lindex $part $index+1]
      if {[regexp {^(.*)/stage1} [lindex $cell 1] -> path] && $next ne ""
          && [string first "$path/stage2" [lindex $next 1]] == 0} {
        lappend units [list $cell $next]
        incr index
      } else {
        lappend units [list $cell]
      }
    }

    # leaves in the order first reached
    set groups {}
    set previous ""
    foreach unit $units {
      foreach cell $unit {
        set leaf [[[$block findInst [lindex $cell 1]] findITerm CLK] getNet]
        set leaf [$leaf getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr links_before
        }
        set previous $leaf
      }
      dict lappend groups $leaf $unit
    }
    set order [concat {*}[concat {*}[dict values $groups]]]
    incr links_after [expr {[dict size $groups] - 1}]

    # where the part starts, and the pin that carries it on: the lockup
    # latch after it, or the scan output buffer
    set entry [[[lindex $insts 0] findITerm SI] getNet]
    set index [lsearch -exact $parts $part]
    if {$index < [llength $parts] - 1} {
      set exit [[$block findInst [lindex $parts $index+1 0 1]] findITerm D]
    } else {
      set exit [[$block findInst scan_out_buffer_$chain] findITerm A]
    }

    # rewire
    set old_nets {}
    foreach inst $insts {
      set input [$inst findITerm SI]
      lappend old_nets [$input getNet]
      $input disconnect
    }
    foreach net [lsort -unique $old_nets] {
      if {$net ne $entry} {
        remove_idle_buffers $net
      }
    }
    set link $entry
    foreach cell $order {
      set inst [$block findInst [lindex $cell 1]]
      [$inst findITerm SI] connect $link
      set link [[$inst findITerm QN] getNet]
    }
    set old_exit [$exit getNet]
    if {$old_exit ne $link} {
      $exit disconnect
      $exit connect $link
      remove_idle_buffers $old_exit
    }
    lappend new_cells {*}$order
  }
  dict set chains $chain $new_cells
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
puts $report "# Scan chains of $::env(DESIGN_NAME), reordered by clock leaf by flow/scan_reorder.tcl"
puts $report "# chain N scan_in\[N\] scan_out\[N\] LENGTH INVERTED, then each cell from scan_in on:"
puts $report "# POSITION INSTANCE CLOCK, or lockup INSTANCE CLOCK"
dict for {chain cells} $chains {
  set flops [lsearch -all -inline -index 0 $cells flop]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops] [expr {[llength $flops] % 2}]"
  set index 0
  foreach cell $cells {
    lassign $cell kind name clock
    if {$kind eq "lockup"} {
      puts $report "  lockup $name $clock"
    } else {
      puts $report "  $index $name $clock"
      incr index
    }
  }
}
close $report
utl::info FLW 914 "scan_reorder: links between clock leaves $links_before before, $links_after after; $::scan_buffers_removed idle buffers removed"
