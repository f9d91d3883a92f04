# ============================================================================
# pdn.tcl
# Power grid from the cell rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M8 and M9 straps are the block's supply pins for the SoC grid.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
set strap_pitch  5.4
set strap_offset 0.300
set strap_width  0.120
set strap_space  0.072
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_space -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0

# mesh
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.0 -extend_to_boundary

# Rails that end beside an SRAM are fed from one side only. Where the
# nearest strap pair stands more than ROW_END_STRAP_GAP um inside such a rail
# end, a pair goes just inside it. In T8 the rail end 5.3 um past the last
# VSS strap, west of the IV SRAM, read the block's worst drop (14.8 mV, 2.11%,
# at a last-level clock buffer), and the next ends by size were the next
# worst spots. The SRAMs' pin edges get none, so that their M4 escapes keep
# their tracks.
set pair_width   [expr {2 * $strap_width + $strap_space}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
# the regular pairs' west and east edges
proc strap_pairs_near {x} {
  upvar core_x core_x strap_pitch strap_pitch strap_offset strap_offset strap_width strap_width pair_width pair_width
  set k [expr {floor(($x - $core_x - $strap_offset) / $strap_pitch)}]
  set pairs {}
  foreach step {-1 0 1 2} {
    set west [expr {$core_x + $strap_offset + ($k + $step) * $strap_pitch - $strap_width / 2}]
    lappend pairs [list $west [expr {$west + $pair_width}]]
  }
  return $pairs
}
set end_straps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  # the edge that holds the signal pins
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pbox [$iterm getBBox]
      lappend pin_x [expr {double([$pbox xMin] + [$pbox xMax]) / 2 / $dbu}]
    }
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set pin_side [expr {$pin_mean < ($x0 + $x1) / 2 ? "west" : "east"}]
  # the rail ends on each side, from the rows beside the macro
  set west_end {}
  set east_end {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= [$box yMin] || [$rbox yMin] >= [$box yMax]} {
      continue
    }
    set r0 [expr {double([$rbox xMin]) / $dbu}]
    set r1 [expr {double([$rbox xMax]) / $dbu}]
    if {$r1 <= $x0 && $x0 - $r1 < 5} {
      set west_end [expr {$west_end eq "" ? $r1 : max($west_end, $r1)}]
    }
    if {$r0 >= $x1 && $r0 - $x1 < 5} {
      set east_end [expr {$east_end eq "" ? $r0 : min($east_end, $r0)}]
    }
  }
  foreach side {west east} end [list $west_end $east_end] {
    if {$end eq "" || $side eq $pin_side} {
      continue
    }
    # distance from the rail end to the nearest regular pair wholly on the rail
    set gap 1e9
    foreach pair [strap_pairs_near $end] {
      lassign $pair p0 p1
      if {$side eq "west" && $p1 <= $end} {
        set gap [expr {min($gap, $end - $p1)}]
      }
      if {$side eq "east" && $p0 >= $end} {
        set gap [expr {min($gap, $p0 - $end)}]
      }
    }
    if {$gap <= $::env(ROW_END_STRAP_GAP)} {
      continue
    }
    # the pair's first strap centre, counted from the core edge
    if {$side eq "west"} {
      set centre [expr {$end - 0.1 - $pair_width + $strap_width / 2}]
    } else {
      set centre [expr {$end + 0.1 + $strap_width / 2}]
    }
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_space \
      -pitch $strap_pitch -offset [format %.3f [expr {$centre - $core_x}]] -number_of_straps 1
    incr end_straps
    utl::info FLW 930 [format "pdn: strap pair at the %s rail end %.3f um of %s (%.2f um from the nearest pair)" \
      $side $end [$inst getName] $gap]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock V6 and V8 arrays break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# M5 straps cross the SRAMs' horizontal M4 supply pins and join the core M6.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTERS) -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
