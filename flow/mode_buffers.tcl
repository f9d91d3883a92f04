# ============================================================================
# mode_buffers.tcl
# Buffers on the scan_mode net to the reset synchronizers
# ============================================================================

# scan_mode is held by case analysis in func, so the flow neither buffers the
# port nor repairs its net, and T5 saw 201 ps at the synchronizers' gates. The
# net gets a buffer at the pin, one beside each synchronizer's gates, and
# repeaters at most MODE_BUFFER_STEP apart on the way.

# The chains' new cells came from odb after the last estimate, which leaves
# the resizer's parasitics stale (EST-0104) until they are estimated again.
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set step  [expr {$::env(MODE_BUFFER_STEP) * $dbu}]
set port  [$block findBTerm scan_mode]
set box   [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
set core  [$block getCoreArea]
set port_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - 2 * $dbu)}]

# loads grouped by synchronizer
array unset groups
foreach iterm [[$port getNet] getITerms] {
  set name [[$iterm getInst] getName]
  set owner [file dirname $name]
  lappend groups($owner) "$name/[[$iterm getMTerm] getName]"
}

proc location_um {x y} {
  global dbu
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# insert_buffer appends a number to the names it is given, so the new buffer
# is found as the driver of its first load
proc buffer_before {pins x y name} {
  insert_buffer -buffer_cell $::env(MODE_BUFFER) -load_pins [get_pins $pins] \
    -location [location_um $x $y] -buffer_name $name -net_name $name
  set block [ord::get_db_block]
  set load [$block findITerm [lindex $pins 0]]
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/A"
    }
  }
  error "mode_buffers: no buffer before [lindex $pins 0]"
}

set index 0
foreach owner [lsort [array names groups]] {
  set xs {}
  set ys {}
  foreach pin $groups($owner) {
    set inst [$block findInst [file dirname $pin]]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set load [buffer_before $groups($owner) $load_x $load_y scan_mode_load_$index]

  # repeaters from the synchronizer back towards the pin
  set distance [expr {abs($load_x - $port_x) + abs($load_y - $port_y)}]
  set count [expr {int(ceil($distance / double($step))) - 1}]
  for {set repeater 1} {$repeater <= $count} {incr repeater} {
    set fraction [expr {double($repeater) / ($count + 1)}]
    set x [expr {round($load_x + ($port_x - $load_x) * $fraction)}]
    set y [expr {round($load_y + ($port_y - $load_y) * $fraction)}]
    set load [buffer_before [list $load] $x $y scan_mode_repeat_${index}_$repeater]
  }
  incr index
}

insert_buffer -buffer_cell $::env(MODE_BUFFER) -net [get_nets scan_mode] \
  -location [location_um $port_x $port_y] -buffer_name scan_mode_input -net_name scan_mode_input
global_connect
utl::info FLW 908 "mode_buffers: scan_mode buffered to [array size groups] synchronizers"
