# ============================================================================
# eco_scan.tcl
# New scan flops stitched into the shortest chains
# ============================================================================

# Sourced by eco.tcl after eco_patch.tcl. Each new flop joins one of the
# shortest chains after the flop of its own clock net nearest to its clock
# neighbour, so the chains stay within one flop of each other. A flop whose
# successor is a lockup latch or a port is not taken. ECO_CHAINS names the
# frozen chain list and ECO_CHAINS_OUT the new one.

set chains {}
set header {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)} $line -> chain input output length inverted]} {
    dict set chains $chain [dict create input $input output $output length $length inverted $inverted cells {}]
  } elseif {[regexp {^\s+(\d+|lockup) (\S+) (\S+)} $line -> position name clock]} {
    dict with chains $chain {
      lappend cells [list [expr {$position eq "lockup" ? "lockup" : "flop"}] $name $clock]
    }
  } elseif {[string match #* $line] && ![string match "# Scan chains*" $line]} {
    lappend header $line
  }
}
close $file

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set stitched 0
foreach inst $::new_registers {
  set neighbour [dict get $::clock_neighbours [$inst getName]]
  set clock_net [[$inst findITerm CLK] getNet]
  set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {dict get $chains $chain length}]]

  set best ""
  dict for {chain item} $chains {
    if {[dict get $item length] != $shortest} {
      continue
    }
    set cells [dict get $item cells]
    for {set position 0} {$position < [llength $cells] - 1} {incr position} {
      lassign [lindex $cells $position] kind name clock
      lassign [lindex $cells $position+1] next_kind next_name
      if {$kind ne "flop" || $next_kind ne "flop"} {
        continue
      }
      set cell [$block findInst $name]
      if {$cell eq "NULL" || [[$cell findITerm CLK] getNet] ne $clock_net} {
        continue
      }
      set gap [distance $cell $neighbour]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $position $next_name $clock]
      }
    }
  }
  if {$best eq ""} {
    error "eco_scan: no chain position on the clock net of [$inst getName]"
  }
  lassign $best gap chain position next_name clock

  # The successor's chain input moves to the new flop.
  set successor [[$block findInst $next_name] findITerm SI]
  set chain_net [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $chain_net
  $successor connect [[$inst findITerm QN] getNet]

  dict with chains $chain {
    set cells [linsert $cells [expr {$position + 1}] [list flop [$inst getName] $clock]]
    incr length
    set inverted [expr {1 - $inverted}]
  }
  incr stitched
  utl::info FLW 963 "eco_scan: [$inst getName] joins chain $chain after position $position"
}

set file [open $::env(ECO_CHAINS_OUT) w]
puts $file "# Scan chains of aydin_gcm after the functional ECO, written by flow/eco_scan.tcl"
foreach line $header {
  puts $file $line
}
dict for {chain item} $chains {
  dict with item {
    puts $file "chain $chain $input $output $length $inverted"
    set position 0
    foreach cell $cells {
      lassign $cell kind name clock
      if {$kind eq "lockup"} {
        puts $file "  lockup $name $clock"
      } else {
        puts $file "  $position $name $clock"
        incr position
      }
    }
  }
}
close $file
