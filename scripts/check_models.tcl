# ============================================================================
# check_models.tcl
# Hand-off timing view against the block's own timing
# ============================================================================

# Run with CORNERS set to one corner and GRADE_ROLE to its role. CHECK_MODEL
# names the Liberty view of that corner. CHECK_SPEF names a SPEF of the final
# database for the corner, or is empty, and the database is then extracted
# here. Figures go to CHECK_REPORT, and the exit status is 1 on any miss.
#
# For sampled ports of every interface, the view's input setup and hold and
# its clock to output at the load below and at every load of its tables are
# compared with OpenSTA's path ends on the block, with the grade's derates
# for the corner and no clock uncertainty: setup is the period less the
# worst setup slack from the port, hold the negated worst hold slack, and
# clock to output the data arrival at the port. The clock tree latencies of
# every clock are compared with OpenSTA's clock latency report. A figure on
# one side only is a miss.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set corner $::env(CORNERS)
set model_file $::env(CHECK_MODEL)

# The view's setup, hold and clock tree latencies are scalars, and its
# output tables are compared at each of their loads and, by linear
# interpolation, at the budgets' load of 4 fF. When the view is right, the
# two sides agree to the printed digits at the tables' loads, and within
# 0.1 ps at 4 fF on run T16. A tolerance of 2 ps is a fifth of the hold
# uncertainty: a view off by the aging step of a derate (4% of a 250 ps
# latency is 10 ps), another corner's view or one timed on ideal wires
# fails it.
set tolerance_ps 2.0
set load_ff      4.0

set interfaces {
  ingress   clk      {s_axis_*}
  egress    clk      {m_axis_*}
  key_load  clk      {key_*}
  seed      clk      {seed_*}
  ring      ring_clk {ring_in_* ring_out_*}
  scan      clk      {scan_*}
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# Each timing group of the view becomes {port kind edge} -> value, where the
# kind is setup, hold, output, or early and late for the clock tree arcs,
# and an output's value is its load table.
proc numbers {text} {
  return [regexp -all -inline {[-+0-9.eE]+} $text]
}

set channel [open $model_file r]
set model  {}
set clocks {}
set port ""
set group ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set group ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set group timing
    set related ""
    set type ""
    set table ""
  } elseif {$group ne "" && [regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {$group ne "" && [regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {$group ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    set table $edge
  } elseif {$group ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table $edge
  } elseif {$group ne "" && [regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$group ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
    set index [numbers $text]
  } elseif {$group ne "" && $table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> text]} {
    set values [numbers $text]
    switch $type {
      setup_rising { dict set model [list $port setup $table] [lindex $values 0] }
      hold_rising  { dict set model [list $port hold $table] [lindex $values 0] }
      rising_edge  { dict set model [list $port output $table] [list $index $values] }
      min_clock_tree_path { dict set model [list $port early $table] [lindex $values 0] }
      max_clock_tree_path { dict set model [list $port late $table] [lindex $values 0] }
    }
    if {$type in {setup_rising hold_rising rising_edge}} {
      dict set clocks $port $related
    }
    set table ""
  }
}
close $channel
if {![dict size $model]} {
  error "check_models: no timing arcs read from $model_file"
}

proc at_load {table load} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ----------------------------------------------------------------------------
# Sample
# ----------------------------------------------------------------------------

# The first, middle and last bit of every bus, every single port, and in
# each interface the port with the largest setup, hold and clock to output
# in the view.
set block [ord::get_db_block]
set sample {}
foreach {interface clock patterns} $interfaces {
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {![regexp {^(.*)\[\d+\]$} $name -> bus]} {
          set bus $name
        }
        dict lappend buses $bus $name
      }
    }
  }
  if {![dict size $buses]} {
    error "check_models: no port of $interface matches $patterns"
  }
  set chosen {}
  dict for {bus names} $buses {
    set names [lsort -dictionary $names]
    foreach position [list 0 [expr {[llength $names] / 2}] end] {
      dict set chosen [lindex $names $position] 1
    }
  }
  foreach kind {setup hold output} {
    set worst ""
    dict for {bus names} $buses {
      foreach name $names {
        foreach edge {rise fall} {
          if {![dict exists $model [list $name $kind $edge]]} {
            continue
          }
          set value [dict get $model [list $name $kind $edge]]
          if {$kind eq "output"} {
            set value [at_load $value $load_ff]
          }
          if {$worst eq "" || $value > [lindex $worst 1]} {
            set worst [list $name $value]
          }
        }
      }
    }
    if {$worst ne ""} {
      dict set chosen [lindex $worst 0] 1
    }
  }
  foreach name [dict keys $chosen] {
    dict set sample $name [list $interface $clock]
  }
}

# ----------------------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------------------

source $::env(LAYER_PARASITICS_FILE)
set spef $::env(CHECK_SPEF)
if {$spef eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $::env(CHECK_REPORT)] check_models_$corner.spef]
  write_spef $spef
}
read_spef -corner $corner $spef

# The functional SDC without its drivers, as the view was written, and
# without the port budgets, which count from a register's clock pin. Each
# sampled port then gets a delay of 0 from its clock's edge at the port.
set channel [open $::env(FUNC_SDC) r]
set kept {}
foreach line [split [read $channel] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay .*\$(core|ring)_clock} $line]} {
    continue
  }
  lappend kept $line
}
close $channel
set bare [file join [file dirname $::env(CHECK_REPORT)] check_models_$corner.sdc]
set channel [open $bare w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $bare
file delete $bare

set_clock_uncertainty 0 [all_clocks]
set_load $load_ff [all_outputs]
dict for {name place} $sample {
  set port [get_ports $name]
  set clock [lindex $place 1]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Worst slack from an input edge to registers of the clock, or ""
proc worst_slack {name edge side clock} {
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set target [$path_end target_clk]
    if {$target eq "NULL" || [get_name $target] ne $clock} {
      continue
    }
    set slack [ps [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Latest or earliest arrival of an output edge, or ""
proc arrival {name edge side} {
  set path_ends [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side -group_path_count 1]
  if {![llength $path_ends]} {
    return ""
  }
  return [ps [[lindex $path_ends 0] data_arrival_time]]
}

# The SS view serves setup at the top, so its outputs carry the latest
# arrival, and the FF view serves hold, so its outputs carry the earliest.
set output_side [dict get {slow max fast min} $corner]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) a]
set misses 0
set compared 0
set largest 0.0
set checked {}

proc compare {interface name kind edge load model_value block_value} {
  global report corner tolerance_ps misses compared largest checked
  if {$block_value eq "" && $model_value eq ""} {
    return
  }
  incr compared
  dict set checked $name 1
  if {$block_value eq "" || $model_value eq ""} {
    incr misses
    set verdict [expr {$block_value eq "" ? "MISS no path in the block" : "MISS no arc in the view"}]
    puts $report [format "%-5s %-9s %-24s %-6s %-4s %6s %9s %9s %8s  %s" $corner $interface \
      $name $kind $edge $load $model_value $block_value "" $verdict]
    return
  }
  set difference [expr {$model_value - $block_value}]
  set largest [expr {max($largest, abs($difference))}]
  set verdict ok
  if {abs($difference) > $tolerance_ps} {
    incr misses
    set verdict MISS
  }
  puts $report [format "%-5s %-9s %-24s %-6s %-4s %6s %9.1f %9.1f %8.1f  %s" $corner $interface \
    $name $kind $edge $load $model_value $block_value $difference $verdict]
}

# Ports at the budgets' load
foreach name [lsort -dictionary [dict keys $sample]] {
  lassign [dict get $sample $name] interface clock
  set period [get_property [get_clocks $clock] period]
  set direction [get_property [get_ports $name] direction]
  set kinds [expr {$direction eq "input" ? {setup hold} : {output}}]
  foreach kind $kinds {
    foreach edge {rise fall} {
      set key [list $name $kind $edge]
      switch $kind {
        setup {
          set slack [worst_slack $name $edge max $clock]
          set block_value [expr {$slack eq "" ? "" : $period - $slack}]
        }
        hold {
          set slack [worst_slack $name $edge min $clock]
          set block_value [expr {$slack eq "" ? "" : -$slack}]
        }
        output {
          set block_value [arrival $name $edge $output_side]
        }
      }
      set model_value ""
      if {[dict exists $model $key]} {
        set model_value [dict get $model $key]
        if {$kind eq "output"} {
          set model_value [at_load $model_value $load_ff]
        }
        if {[dict get $clocks $name] ne $clock} {
          set model_value ""
        }
      }
      compare $interface $name $kind $edge [expr {$kind eq "output" ? $load_ff : ""}] \
        $model_value $block_value
    }
  }
}

# Clock tree latency. The report gives the earliest and the latest network
# latency of each edge over the register clock pins, the figures that the
# model writer puts in its clock tree arcs, here with the derates.
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set latencies {}
  set source ""
  set end ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source end]} {
      set kind early
    } elseif {$source eq $end && [regexp {^\s*([-+0-9.eE]+)\s+network latency} $line -> value]} {
      dict set latencies [list $kind $source] $value
      set kind late
    }
  }
  foreach kind {early late} {
    foreach edge {rise fall} {
      set block_value ""
      if {[dict exists $latencies [list $kind $edge]]} {
        set block_value [dict get $latencies [list $kind $edge]]
      }
      set model_value ""
      if {[dict exists $model [list $port $kind $edge]]} {
        set model_value [dict get $model [list $port $kind $edge]]
      }
      compare clock $port $kind $edge "" $model_value $block_value
    }
  }
}

# Output tables at each of their loads. OpenSTA reduces a net's parasitics
# once, with the pin loads of the first delay calculation after read_spef,
# and set_load does not redo it, so the SPEF is read again after each load
# is set.
set table_loads {}
foreach key [dict keys $model] {
  lassign $key name kind edge
  if {$kind eq "output" && [dict exists $sample $name]} {
    foreach load [lindex [dict get $model $key] 0] {
      dict set table_loads $load 1
    }
  }
}
foreach load [lsort -real [dict keys $table_loads]] {
  set_load $load [all_outputs]
  read_spef -corner $corner $spef
  foreach name [lsort -dictionary [dict keys $sample]] {
    lassign [dict get $sample $name] interface clock
    foreach edge {rise fall} {
      set key [list $name output $edge]
      if {![dict exists $model $key] || [dict get $clocks $name] ne $clock} {
        continue
      }
      lassign [dict get $model $key] index values
      set position [lsearch -exact $index $load]
      if {$position < 0} {
        continue
      }
      compare $interface $name output $edge [format %.2f $load] [lindex $values $position] \
        [arrival $name $edge $output_side]
    }
  }
}
close $report
if {$::env(CHECK_SPEF) eq ""} {
  file delete $spef
}

set ports [dict size $checked]
if {$compared == 0} {
  puts "check_models: FAIL at $corner, no figure compared"
  exit 1
}
if {$misses} {
  puts "check_models: FAIL at $corner, $misses of $compared figures on $ports ports beyond $tolerance_ps ps or on one side only, largest difference [format %.1f $largest] ps"
  exit 1
}
puts "check_models: PASS at $corner, $compared figures on $ports ports within $tolerance_ps ps, largest difference [format %.1f $largest] ps"
