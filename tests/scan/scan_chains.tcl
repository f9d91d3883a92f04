# ============================================================================
# scan_chains.tcl
# Chain probes for the scan flush testbench
# ============================================================================

# tclsh scan_chains.tcl CHAIN_LIST NETLIST INCLUDE
#
# Writes the include that gives the testbench its chains, and prints a FAIL
# line for each listed cell that the netlist lacks and each scan flop of the
# netlist that no chain holds. Exits 1 when the list cannot be simulated.

lassign $argv list_file netlist_file include_file
if {$include_file eq ""} {
  puts stderr "usage: tclsh scan_chains.tcl CHAIN_LIST NETLIST INCLUDE"
  exit 2
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# Names in the list carry the database's escapes (seed_word_q\[14\]), and
# the netlist writes them bare inside an escaped identifier.
set chains {}
set channel [open $list_file r]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) ([01])$} $line -> chain port_in port_out length inverted]} {
    if {$port_in != $chain || $port_out != $chain} {
      fail "list line $line_number: chain $chain is not on scan_in\[$chain\] and scan_out\[$chain\]"
    }
    if {[dict exists $chains $chain]} {
      fail "list line $line_number: chain $chain listed twice"
    }
    dict set chains $chain [dict create length $length inverted $inverted cells {} lockups {} ordered 1]
  } elseif {[regexp {^\s+lockup (\S+) (\S+)$} $line -> name clock]} {
    dict with chains $chain {
      lappend lockups [string map {\\ {}} $name]
    }
  } elseif {[regexp {^\s+(\d+) (\S+) (\S+)$} $line -> position name clock]} {
    dict with chains $chain {
      if {$position != [llength $cells] && $ordered} {
        fail "list line $line_number: chain $chain position $position out of order"
        set ordered 0
      }
      lappend cells [string map {\\ {}} $name]
    }
  } else {
    puts "FAIL list line $line_number is not a chain, cell or lockup line"
    exit 1
  }
}
close $channel

if {![dict size $chains]} {
  puts "FAIL list $list_file holds no chain"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist instances
# ----------------------------------------------------------------------------

set masters {}
set channel [open $netlist_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+((?:SDF|DLL|DHL)\S*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} {
    dict set masters [string trimleft $name \\] $master
  }
}
close $channel

# ----------------------------------------------------------------------------
# Listed cells against the netlist
# ----------------------------------------------------------------------------

set listed {}
set missing 0
dict for {chain data} $chains {
  dict with data {
    if {[llength $cells] != $length} {
      fail "chain $chain: header gives $length flops, the list holds [llength $cells]"
    }
    foreach name $cells {
      if {[dict exists $listed $name]} {
        fail "chain $chain: $name is also in chain [dict get $listed $name]"
      }
      dict set listed $name $chain
      if {![dict exists $masters $name]} {
        fail "chain $chain: $name is no scan flop of the netlist"
        incr missing
      } elseif {![string match SDF* [dict get $masters $name]]} {
        fail "chain $chain: $name is a [dict get $masters $name], not a scan flop"
        incr missing
      }
    }
    foreach name $lockups {
      if {![dict exists $masters $name] || ![string match DLL* [dict get $masters $name]]} {
        fail "chain $chain: lockup $name is no low-transparent latch of the netlist"
      }
    }
  }
}

set unlisted 0
dict for {name master} $masters {
  if {[string match SDF* $master] && ![dict exists $listed $name]} {
    if {$unlisted < 10} {
      fail "netlist: scan flop $name is in no chain"
    }
    incr unlisted
  }
}
if {$unlisted > 10} {
  fail "netlist: [expr {$unlisted - 10}] further scan flops are in no chain"
}

if {$missing} {
  puts "FAIL $missing listed cells cannot be probed, so the chains are not simulated"
  exit 1
}

# ----------------------------------------------------------------------------
# Include
# ----------------------------------------------------------------------------

set max_length 0
dict for {chain data} $chains {
  set max_length [expr {max($max_length, [dict get $data length])}]
}
set chain_count [dict size $chains]
set numbers [lsort -integer [dict keys $chains]]
if {[lindex $numbers end] != $chain_count - 1} {
  puts "FAIL chains are not numbered 0 to [expr {$chain_count - 1}] ($numbers)"
  exit 1
}

set out [open $include_file w]
puts $out "// Chains of [file tail $list_file] on [file tail $netlist_file], written by tests/scan/scan_chains.tcl"
puts $out ""
puts $out "localparam integer CHAINS     = $chain_count;"
puts $out "localparam integer MAX_LENGTH = $max_length;"
puts $out ""
puts $out "function integer chain_length;"
puts $out "  input integer chain;"
puts $out "  case (chain)"
foreach chain $numbers {
  puts $out "    $chain: chain_length = [dict get $chains $chain length];"
}
puts $out "    default: chain_length = 0;"
puts $out "  endcase"
puts $out "endfunction"
puts $out ""
puts $out "function chain_inverted;"
puts $out "  input integer chain;"
puts $out "  case (chain)"
foreach chain $numbers {
  puts $out "    $chain: chain_inverted = 1'b[dict get $chains $chain inverted];"
}
puts $out "    default: chain_inverted = 1'b0;"
puts $out "  endcase"
puts $out "endfunction"
puts $out ""
puts $out "// scan output of every listed flop, position p at bit p"
puts $out "wire \[CHAINS*MAX_LENGTH-1:0\] cell_out;"
foreach chain $numbers {
  set cells [dict get $chains $chain cells]
  set probes {}
  if {[llength $cells] < $max_length} {
    lappend probes "{[expr {$max_length - [llength $cells]}]{1'b0}}"
  }
  foreach name [lreverse $cells] {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
      lappend probes "dut.$name.QN"
    } else {
      lappend probes "dut.\\$name .QN"
    }
  }
  puts $out "assign cell_out\[$chain*MAX_LENGTH +: MAX_LENGTH\] = \{"
  puts $out "  [join $probes ",\n  "]"
  puts $out "\};"
}
close $out

puts "list: $chain_count chains, [dict size $listed] flops, [llength [concat {*}[lmap {chain data} $chains {dict get $data lockups}]]] lockup latches"
exit [expr {$failures ? 3 : 0}]
