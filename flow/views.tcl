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
if {$corner ne "slow" || $mode ne "func"} {
  set spef [file join $views ${design}_$corner.spef.tmp]
}
write_spef $spef
read_spef -corner $corner $spef

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------

# The top level adds its own drivers, so the view is timed from the mode's
# SDC without its driving cells, which would otherwise add their delay to
# every arc, the clock's included. The port budgets are left out too: the
# model writer sets its own port delays, and the derate step below sets
# delays from the clock's edge at the port, which OpenSTA cannot put in
# place of a budget counted from a register.
set sdc_source [file join [file dirname $::env(FUNC_SDC)] $mode.sdc]
set sdc_text   [read_text $sdc_source]
set kept {}
foreach line [split $sdc_text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay .*\$(core|ring)_clock} $line]} {
    continue
  }
  lappend kept $line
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
  set liberty [file join $views ${design}_[dict get {slow ss fast ff} $corner].lib]
  set_clock_latency -source 0 [all_clocks]  ;# the model holds the tree's latency
  write_timing_model -scene $corner $liberty
}

# ----------------------------------------------------------------------------
# Grade derates in the timing view
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside while it times the block,
# so its figures carry none. Each setup, hold, clock tree and clock to output
# figure is timed again here with the corner's derates and no uncertainty,
# and written over the model writer's. The SS view's outputs take the latest
# arrival, with the late derates, and the FF view's the earliest, with the
# early ones.
if {$mode eq "func"} {
  set lines [split [read_text $liberty] "\n"]
  set figures {}
  set clocks  {}
  set type ""
  set sense ""
  set table ""
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set sense ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_sense\s*:\s*(\w+)} $line -> sense]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(?:cell_|)(rise|fall)(?:_constraint|)\(} $line -> edge]} {
      set table $edge
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
      set loads [regexp -all -inline {[-+0-9.eE]+} $text]
    } elseif {$table ne "" && [string match "*values(*" $line]} {
      if {$type in {setup_rising hold_rising rising_edge}} {
        lappend figures [list $number $port $type $table [expr {$type eq "rising_edge" ? $loads : {}}]]
        dict set clocks $port $related
      } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
        if {$sense ne "positive_unate"} {
          error "views: $sense $type arc at $port, only positive unate clock trees are timed"
        }
        lappend figures [list $number $port $type $table {}]
      }
      set table ""
    }
    incr number
  }

  set_clock_uncertainty 0 [all_clocks]
  dict for {port clock} $clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }

  proc port_slack {port side edge} {
    set slack [get_property [get_ports $port] slack_${side}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "views: no $side slack for a $edge edge at $port"
    }
    return $slack
  }

  # Clock tree latency. The writer's arcs hold the earliest and the latest
  # arrival of each edge, less the edge's time, over every register clock
  # pin of the clock, SRAMs included. The same arrivals are read here with
  # the derates, the earliest on the early side and the latest on the late
  # side.
  set sinks {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set reaching [get_property $pin clocks]
    if {[llength $reaching] > 1} {
      error "views: more than one clock reaches [get_full_name $pin]"
    }
    if {[llength $reaching]} {
      dict lappend sinks [get_full_name [lindex $reaching 0]] $pin
    }
  }

  set latencies {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![dict exists $sinks $name]} {
      continue
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} time [$clock waveform] {
      set time [sta::time_sta_ui $time]
      set earliest ""
      set latest ""
      foreach pin [dict get $sinks $name] {
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        if {![string is double -strict $early] || abs($early) > 1e6} {
          continue
        }
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
      }
      if {$earliest eq ""} {
        error "views: no $edge edge of $name reaches a register"
      }
      dict set latencies [list $port min_clock_tree_path $edge] [expr {$earliest - $time}]
      dict set latencies [list $port max_clock_tree_path $edge] [expr {$latest - $time}]
    }
  }

  foreach figure $figures {
    lassign $figure number port type edge loads
    switch $type {
      setup_rising {
        set period [get_property [get_clocks [dict get $clocks $port]] period]
        set value [expr {$period - [port_slack $port max $edge]}]
      }
      hold_rising {
        set value [expr {-[port_slack $port min $edge]}]
      }
      min_clock_tree_path -
      max_clock_tree_path {
        if {![dict exists $latencies [list $port $type $edge]]} {
          error "views: no clock tree latency for $port"
        }
        set value [dict get $latencies [list $port $type $edge]]
      }
      rising_edge {
        continue
      }
    }
    lset lines $number [regsub {values\("[^"]*"\)} [lindex $lines $number] "values(\"[format %.5f $value]\")"]
  }

  # Outputs at every load of their tables. OpenSTA reduces a net's
  # parasitics once, with the pin loads of the first delay calculation after
  # read_spef, and set_load does not redo it, so the SPEF is read again after
  # each set_load. Transitions stay as the writer gives them, since the
  # grade's derates apply to delays and not to slews, as in sign-off.
  set output_side [dict get {slow max fast min} $corner]
  set table_loads {}
  foreach figure $figures {
    lassign $figure number port type edge loads
    if {$type eq "rising_edge"} {
      foreach load $loads {
        dict set table_loads $load 1
      }
    }
  }

  set arrivals {}
  foreach load [lsort -real [dict keys $table_loads]] {
    set_load $load [all_outputs]
    read_spef -corner $corner $spef
    foreach figure $figures {
      lassign $figure number port type edge loads
      set position [lsearch -exact $loads $load]
      if {$type ne "rising_edge" || $position < 0} {
        continue
      }
      set path_ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $output_side \
                       -group_path_count 1]
      if {![llength $path_ends]} {
        error "views: no $output_side path to a $edge edge at $port"
      }
      set arrival [sta::time_sta_ui [[lindex $path_ends 0] data_arrival_time]]
      dict set arrivals $number $position [format "%.5f" $arrival]
    }
  }
  dict for {number values} $arrivals {
    set values [lmap position [lsort -integer [dict keys $values]] {dict get $values $position}]
    lset lines $number [regsub {values\("[^"]*"\)} [lindex $lines $number] "values(\"[join $values ,]\")"]
  }
  write_text $liberty [join $lines "\n"]
}

if {[string match *.tmp $spef]} {
  file delete $spef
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
