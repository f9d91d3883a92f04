# ============================================================================
# macro_place.tcl
# SRAM placement by role, with halos and pin channels
# ============================================================================

# Each SRAM is found by its master and a pattern on its instance name. A role
# that matches no macro or several stops the flow, and so does a macro that no
# role claims. The fakeram pins all lie on the west edge in M4, so MY turns
# them east and R0 keeps them west.

set roles {
  ingress_low   fakeram_256x64   *ingress*low*
  ingress_high  fakeram_256x64   *ingress*high*
  egress_low    fakeram_256x64   *egress*low*
  egress_high   fakeram_256x64   *egress*high*
  key0          fakeram_256x128  *key0_ram*
  key1          fakeram_256x128  *key1_ram*
  iv            fakeram_256x128  *iv_ram*
  hash0         fakeram_256x128  *h0_ram*
  hash1         fakeram_256x128  *h1_ram*
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

set claimed {}
foreach {role master pattern} $roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: role $role ($master, $pattern) matches [llength $found] macros"
  }
  set macro($role) [lindex $found 0]
  lappend claimed [[lindex $found 0] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $claimed} {
    error "macro_place: no role for [$inst getName]"
  }
}

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre  [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / (2.0 * $dbu)}]

set halo    $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
lassign [size_of $macro(ingress_low)] buffer_width buffer_height
lassign [size_of $macro(key0)] context_width context_height

# Buffer pairs stand in the south corners, flush with the core. The two
# SRAMs of a pair stand MACRO_STACK_GAP apart: abutted, the upper one's
# lowest pin could only be reached along the lower one's edge, which left
# two M4 spacing markers after detailed routing.
set stack_y [expr {$core_y0 + $buffer_height + $::env(MACRO_STACK_GAP)}]
set place(ingress_low)  [list $core_x0 $core_y0 MY]
set place(ingress_high) [list $core_x0 $stack_y MY]
set place(egress_low)   [list [expr {$core_x1 - $buffer_width}] $core_y0 R0]
set place(egress_high)  [list [expr {$core_x1 - $buffer_width}] $stack_y R0]

# The context row stands flush with the north edge. Where it comes down beside
# the corner stacks, it keeps clear of their channels.
set row_y [expr {$core_y1 - $context_height}]
set west_limit $core_x0
set east_limit $core_x1
if {$row_y < $stack_y + $buffer_height + $halo} {
  set west_limit [expr {$core_x0 + $buffer_width + $channel + $halo}]
  set east_limit [expr {$core_x1 - $buffer_width - $channel - $halo}]
}

# The IV SRAM faces east with its channel on the centre line, where the clock
# pin comes in. Key shares to the west and hash-subkey shares to the east
# face the centre, with equal free space between the channels on each side.
set iv_x [expr {$centre - $channel / 2.0 - $context_width}]
set place(iv) [list $iv_x $row_y MY]

set west_free [expr {($iv_x - $west_limit - 2 * $context_width - 2 * $channel) / 2.0}]
set key0_x $west_limit
set key1_x [expr {$key0_x + $context_width + $channel + $west_free}]
set place(key0) [list $key0_x $row_y MY]
set place(key1) [list $key1_x $row_y MY]

set east_start [expr {$centre + $channel / 2.0}]
set east_free  [expr {($east_limit - $east_start - 2 * $context_width - 2 * $channel) / 2.0}]
set hash0_x [expr {$east_start + $east_free + $channel}]
set hash1_x [expr {$hash0_x + $context_width + $east_free + $channel}]
set place(hash0) [list $hash0_x $row_y R0]
set place(hash1) [list $hash1_x $row_y R0]

if {$west_free < $halo || $east_free < $halo} {
  error "macro_place: the context row does not fit (free space [format %.2f $west_free] west, [format %.2f $east_free] east)"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# place_macro puts the pins on track. Where that pushes a macro past the
# core, it is placed again one step further in.
foreach {role master pattern} $roles {
  lassign $place($role) x y orientation
  set name [$macro($role) getName]
  for {set step 0} {$step < 4} {incr step} {
    if {$step > 0} {
      $macro($role) setPlacementStatus UNPLACED
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$macro($role) getBBox]
    if {[$box xMax] > [$core xMax]} {
      set x [expr {$x - 0.048}]
    } elseif {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
    } else {
      break
    }
  }
  $macro($role) setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------

# A soft blockage keeps global placement out of the channel on each pin side,
# so the M2 to M4 escapes from the pins find room. Buffers from repair may
# still go there, and the capture registers sit at the channel's edge.
foreach {role master pattern} $roles {
  set box [$macro($role) getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set width [expr {round($channel * $dbu)}]
  if {[$macro($role) getOrient] eq "MY"} {
    set channel_box [list $x1 $y0 [expr {$x1 + $width}] $y1]
  } else {
    set channel_box [list [expr {$x0 - $width}] $y0 $x0 $y1]
  }
  set blockage [odb::dbBlockage_create $block {*}$channel_box]
  $blockage setSoft
  utl::info FLW 903 [format "macro_place: %-12s %-28s at (%.3f, %.3f) %s" $role [$macro($role) getName] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [$macro($role) getOrient]]
}
