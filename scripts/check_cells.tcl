# ============================================================================
# check_cells.tcl
# Hold buffer area and SLVT share of a database
# ============================================================================

# Cells are the placed standard cells that carry logic: taps, fillers and
# decaps are left out, and so are the SRAMs. Hold buffers are the cells that
# hold repair added, which it names hold*. Figures go to CHECK_REPORT, and
# the exit status is 1 on any miss.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The specification's limits
set hold_area_limit 8.0
set slvt_limit      28.0

set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_FEEDTHRU CORE_TIEHIGH CORE_TIELOW}
      || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

set hold_share [expr {100.0 * $hold_area / max($area, 1e-9)}]
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
set misses 0
set lines {}
lappend lines [format "%-34s %d" "cells" $cells]
lappend lines [format "%-34s %.1f" "cell area (um2)" $area]
lappend lines [format "%-34s %d" "hold buffers" $hold_cells]
lappend lines [format "%-34s %.1f" "hold buffer area (um2)" $hold_area]
if {$hold_share < $hold_area_limit} {
  lappend lines [format "%-34s %.2f < %.0f  ok" "hold buffer share of area (%)" $hold_share $hold_area_limit]
} else {
  lappend lines [format "%-34s %.2f < %.0f  MISS" "hold buffer share of area (%)" $hold_share $hold_area_limit]
  incr misses
}
if {$slvt_share <= $slvt_limit} {
  lappend lines [format "%-34s %.2f <= %.0f  ok" "SLVT share of cells (%)" $slvt_share $slvt_limit]
} else {
  lappend lines [format "%-34s %.2f <= %.0f  MISS" "SLVT share of cells (%)" $slvt_share $slvt_limit]
  incr misses
}

set report [open $::env(CHECK_REPORT) a]
foreach line $lines {
  puts $report $line
  puts "check_cells: $line"
}
close $report

if {$misses} {
  puts "check_cells: FAIL, $misses misses"
  exit 1
}
puts "check_cells: PASS"
