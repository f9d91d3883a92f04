# ============================================================================
# clock_histogram.tcl
# Histogram of register clock arrivals at one corner
# ============================================================================

# Run with CORNERS set to one corner and GRADE_ROLE to its role, on
# HISTOGRAM_DB with the parasitics of HISTOGRAM_SPEF. The table goes to
# HISTOGRAM_REPORT.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HISTOGRAM_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $::env(CORNERS) $::env(HISTOGRAM_SPEF)

set bin 10.0
set report [open $::env(HISTOGRAM_REPORT) w]
puts $report "# Register clock arrivals of $::env(DESIGN_NAME) at $::env(CORNERS), func, written by scripts/clock_histogram.tcl"
foreach clock {clk ring_clk} {
  array unset count
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_histogram: no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    set slot [expr {int(floor($arrival / $bin))}]
    incr count($slot)
  }
  if {![llength $arrivals]} {
    error "clock_histogram: no registers on $clock"
  }
  puts $report [format "\n%s: %d registers, %.1f to %.1f ps" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set most [tcl::mathfunc::max {*}[lmap slot [array names count] {set count($slot)}]]
  foreach slot [lsort -integer [array names count]] {
    set bar [string repeat "#" [expr {max(1, round(50.0 * $count($slot) / $most))}]]
    puts $report [format "%5.0f to %5.0f ps %6d  %s" [expr {$slot * $bin}] [expr {($slot + 1) * $bin}] $count($slot) $bar]
  }
}
close $report
