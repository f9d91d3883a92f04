# ============================================================================
# check_clock_tree.tcl
# Skew, insertion delay and clock slew at one corner and mode
# ============================================================================

# Run with CORNERS set to one corner, GRADE_ROLE to its role and CHECK_MODE
# to func or shift. CHECK_PARASITICS is placement, global_routing or
# extracted (the routed database, extracted here). Figures go to
# CHECK_REPORT, and the exit status is 1 on any miss.
#
# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so in shift mode only the ungated registers have a latency. The
# slew of every pin is still read there.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set corner $::env(CORNERS)
set mode   $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FUNC_SDC)] $mode.sdc]
source $::env(LAYER_PARASITICS_FILE)

switch $::env(CHECK_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    # The extraction reaches the timer only through a SPEF read for the
    # corner. Without it every wire is ideal, which read 259 ps of insertion
    # delay and 34 ps of clock slew where sign-off saw 169 ps.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join [file dirname $::env(CHECK_REPORT)] check_clock_tree_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
  default { error "check_clock_tree: unknown parasitics $::env(CHECK_PARASITICS)" }
}

# The specification's limits
set skew_limit      80.0
set insertion_limit 350.0
set slew_limit      60.0

set report [open $::env(CHECK_REPORT) a]
set ::misses 0
proc figure {label value limit} {
  upvar report report
  set verdict [expr {$limit eq "" ? "" : ($value <= $limit ? "ok" : "MISS")}]
  if {$verdict eq "MISS"} {
    incr ::misses
  }
  puts $report [format "%-6s %-5s %-36s %8.1f %8s  %s" $::corner $::mode $label $value $limit $verdict]
}
set ::corner $corner
set ::mode $mode

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Every cell pin from each clock port to the clock pins of registers,
# latches and SRAMs, found in the database and named for the timer. The walk
# passes every other cell, not only buffers, inverters and clock gates: with
# only those, a delay cell planted at the root hid every pin behind it, and
# the check passed (26.5 ps of clock slew, read ahead of the delay cell).
set sequential {}
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] 1
}

proc network_pins {port} {
  global sequential
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      # The database escapes the brackets that the timer's names leave bare
      set timer_name [string map {\\ {}} [$inst getName]]
      if {[dict exists $sequential $timer_name] && ![regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lmap name [lsort -unique $found] {get_pins $name}]
}

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------

# Latency is the late arrival of the active edge at each register's clock
# pin. The SRAMs are tapped ahead of their registers on purpose, so they
# count for insertion delay and not for skew.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set latencies {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
      lappend macros $arrival
    } else {
      lappend latencies $arrival
    }
  }
  if {![llength $latencies]} {
    continue
  }
  set low  [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  figure "$name skew (ps)" [expr {$high - $low}] $skew_limit
  figure "$name insertion delay (ps)" [tcl::mathfunc::max $high {*}$macros] $insertion_limit
  figure "$name mean latency (ps)" $mean ""
  figure "$name registers" [llength $latencies] ""
  if {[llength $macros]} {
    figure "$name SRAM latency, earliest (ps)" [tcl::mathfunc::min {*}$macros] ""
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

foreach port {clk ring_clk} {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [network_pins $port] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
      continue
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  figure "$port tree pins" $count ""
  figure "$port clock slew (ps)" $worst $slew_limit
  puts $report [format "%-6s %-5s   worst at %s" $corner $mode $worst_pin]
}

# ----------------------------------------------------------------------------
# Timing, for the record
# ----------------------------------------------------------------------------

figure "setup WNS (ps)" [ps [sta::worst_slack_cmd max]] ""
figure "setup TNS (ps)" [ps [sta::total_negative_slack_cmd max]] ""
figure "hold WNS (ps)" [ps [sta::worst_slack_cmd min]] ""
figure "hold TNS (ps)" [ps [sta::total_negative_slack_cmd min]] ""
close $report

if {$::misses} {
  puts "check_clock_tree: FAIL, $::misses misses at $corner $mode"
  exit 1
}
puts "check_clock_tree: PASS at $corner $mode"
