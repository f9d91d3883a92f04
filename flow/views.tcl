# ============================================================================
# views.tcl
# Hand-off timing views, abstract and constraints
# ============================================================================

# Run once for each corner and mode, with CORNERS set to that corner alone:
# with two corners loaded, the fast view takes the slow corner's clock to
# output. VIEW_MODE func writes the timing view, and at SS also the
# parasitics, the abstract and the functional constraints. VIEW_MODE shift
# writes the shift constraints only.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

set corner $::env(CORNERS)
set mode   $::env(VIEW_MODE)
set design $::env(DESIGN_NAME)
set views  $::env(VIEW_DIR)

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction reaches the timer only through a SPEF read for the corner.
# Without it the model is timed on ideal wires.
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $views $design.spef]
if {$corner eq "slow" && $mode eq "func"} {
  write_spef $spef
} else {
  set spef [file join $views ${design}_$corner.spef.tmp]
  write_spef $spef
}
read_spef -corner $corner $spef
if {[string match *.tmp $spef]} {
  file delete $spef
}

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------

# The top level adds its own drivers, so the view is timed from the mode's
# SDC without its driving cells, which would otherwise add their delay to
# every arc, the clock's included.
set sdc_source [file join [file dirname $::env(FUNC_SDC)] $mode.sdc]
set sdc_text   [read_text $sdc_source]
set kept {}
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    lappend kept $line
  }
}
set bare [file join $views ${mode}_bare_$corner.sdc]
write_text $bare [join $kept "\n"]
set ::clock_tree_built 1
read_sdc $bare
file delete $bare

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]  ;# the model holds the tree's latency
  write_timing_model -scene $corner [file join $views ${design}_[dict get {slow ss fast ff} $corner].lib]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# M1 to M7 are obstructed over the whole block. M8 and M9 carry only the
# supply straps, which the abstract gives as pins, so the obstruction that
# the writer puts on them is taken off and the top can join the straps.
if {$corner eq "slow" && $mode eq "func"} {
  set lef [file join $views $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set lines {}
  set in_obstruction 0
  set skipping 0
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skipping [expr {$layer in {M8 M9}}]
    }
    if {!$skipping} {
      lappend lines $line
    }
  }
  write_text $lef [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# The mode's SDC with the grade's rules written in, and each port budget
# counted from the register that the sign-off helper chose as nearest the
# mean clock arrival at SS, named outright so that the file reads without
# the helper.
if {$corner eq "slow"} {
  set chosen {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    dict set chosen $clock [string map {[ \\[ ] \\]} $label]
  }

  set grade_lines {}
  set in_body 0
  foreach line [split [read_text $::env(GRADE_SDC)] "\n"] {
    if {[string match "set grade_derates*" $line]} {
      set in_body 1
    }
    if {$in_body} {
      lappend grade_lines $line
    }
  }

  set out {}
  set skip 0
  set banner 0
  foreach line [split [string trimright $sdc_text "\n"] "\n"] {
    if {$banner < 4} {
      incr banner
      if {$banner == 2} {
        lappend out "# ${design}_$mode.sdc"
      } elseif {$banner == 3} {
        lappend out "# Hand-off $mode constraints, written by flow/views.tcl"
      } else {
        lappend out $line
      }
      continue
    }
    if {[string first {if {[info exists ::env(GRADE_SDC)]}} $line] == 0} {
      set skip 1
      lappend out "# Grade rules for this run, as flow/grade.tcl wrote them"
      lappend out {*}$grade_lines
      continue
    }
    if {$skip} {
      if {$line eq "\}"} {
        set skip 0
      }
      continue
    }
    if {$line eq "source /opt/signoff/sdc.tcl"} {
      continue
    }
    if {[regexp {^set (\S+) \[at_mean_arrival (\S+)\]$} $line -> name clock]} {
      if {![dict exists $chosen $clock]} {
        error "views: no reference register chosen for $clock"
      }
      lappend out "set $name \[list -clock $clock -reference_pin \[get_pins {[dict get $chosen $clock]}\]\]"
      continue
    }
    lappend out $line
  }
  write_text [file join $views ${design}_$mode.sdc] "[join $out "\n"]\n"
}
