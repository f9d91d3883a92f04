# ============================================================================
# floorplan.tcl
# Fixed outline and the utilization it gives
# ============================================================================

# Sourced before initialize_floorplan. The outline was set at RTL freeze from
# the synthesized area at the starting utilization, and is held since then,
# so an RTL change moves the utilization and not the die. The utilization
# counts each plain flop at its scan twin's size, and the SRAMs.

# The flow removes dead logic next, so it is removed first here.
eliminate_dead_logic

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set margin [expr {$::env(FLOORPLAN_MARGIN)}]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match DFFHQN* $name]} {
    set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
    if {$twin eq "NULL"} {
      error "floorplan: no scan twin for $name"
    }
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu) - $area}]
    incr flops
  }
}
set placed_area [expr {$cell_area + $scan_area + $macro_area}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $::env(FLOORPLAN_DIE) die_width die_height

# The south edge must hold its pins between the two corner stacks.
set channel $::env(MACRO_CHANNEL)
set buffer_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
set order_file [open $::env(SOUTH_PIN_ORDER) r]
set south_pins [llength [lsearch -all -inline -not -regexp [split [read $order_file] "\n"] {^\s*(#|$)}]]
close $order_file
set pin_width [expr {$south_pins * $::env(PIN_PITCH) + 2.0 * ($margin + $buffer_width + $channel)}]
if {$pin_width > $die_width} {
  error "floorplan: the south pins need [format %.1f $pin_width] um, more than the [format %.1f $die_width] um die"
}

# The core is the die less the margin, in whole rows and sites.
set row_height 0.270
set site_width 0.054
set core_width  [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
foreach {size pitch} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
    error "floorplan: core size $size um is not a whole number of $pitch um"
  }
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/floorplan_sizing.txt w]
foreach {label value} [list \
    "standard cells (um2)"        [format %.1f $cell_area] \
    "scan twin growth (um2)"      [format %.1f $scan_area] \
    "flops to replace"            $flops \
    "macros (um2)"                [format %.1f $macro_area] \
    "utilization target (%)"      $::env(FLOORPLAN_UTILIZATION) \
    "core (um)"                   [format "%.3f x %.3f" $core_width $core_height] \
    "die (um)"                    [format "%.3f x %.3f" $die_width $die_height] \
    "utilization at start (%)"    [format %.2f [expr {100.0 * $placed_area / ($core_width * $core_height)}]] \
    "south pins"                  $south_pins] {
  puts $report [format "%-28s %s" $label $value]
  puts [format "floorplan: %-28s %s" $label $value]
}
close $report
