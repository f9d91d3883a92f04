# ============================================================================
# check_scan.tcl
# Scan chains traced in a database against the chain list
# ============================================================================

# Traces each chain from scan_in[N] through buffers, scan flops and lockup
# latches to scan_out[N], and holds it to the scan targets: the chain count,
# lengths within one flop, every scan flop in one chain, scan_enable on every
# scan select, one clock along a chain except behind a lockup latch clocked
# by the launching domain, and no chain ending on a synchronizer's first
# stage. The traced order must equal CHECK_CHAINS, the list that the scan
# flush simulation reads. Exits 1 on any miss.

source [file join [file dirname [info script]] .. flow netlist_paths.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set chains $::env(SCAN_CHAINS)
set ::misses 0
proc miss {message} {
  puts "check_scan: MISS $message"
  incr ::misses
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The port at the root of a net, through buffers, clock buffers and clock
# gates; the name gets a ~ for each inverter on the way.
proc source_of {net} {
  set inverted ""
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "$inverted[$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted "~$inverted"
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The chain inputs that a net reaches through buffers: scan flop SI pins,
# lockup latch D pins and output ports.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
        lappend found [list lockup $inst]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is missing or drives nothing"
    continue
  }
  set cells {}
  set net [$port getNet]
  set domain ""
  set ended ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      miss "chain $chain: [llength $loads] chain inputs after [llength $cells] cells ([join $loads {, }])"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    set name [$object getName]
    set clock [source_of [[$object findITerm CLK] getNet]]
    if {$kind eq "lockup"} {
      if {$clock ne "~$domain" && $clock ne $domain} {
        miss "chain $chain: lockup $name is clocked by $clock after the $domain domain"
      }
      lappend cells [list lockup $name $clock]
      set net [[$object findITerm Q] getNet]
      set domain ""
      continue
    }
    if {![dict exists $scan_flops $name]} {
      miss "chain $chain: $name is no scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      miss "chain $chain: $name is already in a chain"
      break
    }
    dict set scan_flops $name 1
    if {$domain ne "" && $clock ne $domain} {
      miss "chain $chain: $name on $clock follows the $domain domain without a lockup latch"
    }
    set domain $clock
    if {[source_of [[$object findITerm SE] getNet]] ne "scan_enable"} {
      miss "chain $chain: $name/SE is not on scan_enable"
    }
    lappend cells [list flop $name $clock]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      miss "chain $chain: $name/QN drives nothing"
      break
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    miss "chain $chain ends at '$ended', not at scan_out\[$chain\]"
  }
  dict set traced $chain $cells
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set lengths {}
dict for {chain cells} $traced {
  lappend lengths [llength [lsearch -all -index 0 $cells flop]]
}
if {[dict size $traced] != $chains} {
  miss "[dict size $traced] chains traced, $chains wanted"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss "chain lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
set orphans [dict keys [dict filter $scan_flops value 0]]
if {[llength $orphans]} {
  miss "[llength $orphans] scan flops in no chain, such as [lindex $orphans 0]"
}

set first_stages {}
foreach path [module_paths $::env(CHECK_NETLIST) $::env(DESIGN_NAME) sync_2ff] {
  foreach inst [$block getInsts] {
    if {[string match "$path/stage1*" [$inst getName]]} {
      lappend first_stages [$inst getName]
    }
  }
}
dict for {chain cells} $traced {
  set last [lindex $cells end 1]
  if {$last in $first_stages} {
    miss "chain $chain ends on the synchronizer first stage $last"
  }
}

# A first stage's output may reach only its own second stage, so the next
# cell in its chain must be that stage.
dict for {chain cells} $traced {
  foreach cell $cells next [lrange $cells 1 end] {
    set name [lindex $cell 1]
    if {$name ni $first_stages} {
      continue
    }
    regexp {^(.*)/stage1} $name -> path
    if {$next eq "" || [string first "$path/stage2" [lindex $next 1]] != 0} {
      miss "chain $chain: the synchronizer first stage $name is followed by [lindex $next 1]"
    }
  }
}

# The chain list must name the same cells in the same order.
set listed {}
set channel [open $::env(CHECK_CHAINS) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set listed $chain {}
  } elseif {[regexp {^\s+lockup (\S+) (\S+)} $line -> name clock]} {
    dict lappend listed $chain [list lockup $name]
  } elseif {[regexp {^\s+\d+ (\S+) (\S+)} $line -> name clock]} {
    dict lappend listed $chain [list flop $name]
  }
}
close $channel
dict for {chain cells} $traced {
  set order [lmap cell $cells {lrange $cell 0 1}]
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne $order} {
    miss "chain $chain differs from the chain list"
  }
}

set lockups [llength [lsearch -all -index 0 [concat {*}[dict values $traced]] lockup]]
if {$::misses} {
  puts "check_scan: FAIL, $::misses misses"
  exit 1
}
puts "check_scan: PASS, $chains chains of [join [lsort -unique -integer $lengths] { or }] flops, $lockups lockup latch(es)"
