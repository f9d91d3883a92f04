# ============================================================================
# aydin_gcm_shift.sdc
# Hand-off shift constraints, written by flow/views.tcl
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts both domains at 100 MHz.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# Sign-off names the corner's role. The flow loads SS and FF in one session
# and takes the harder derate of the two on each side.
if {[info exists ::SIGNOFF_ROLE]} {
  set grade_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(GRADE_ROLE)]} {
  set grade_role $::env(GRADE_ROLE)
} else {
  set grade_role flow
}
# Grade rules for this run, as flow/grade.tcl wrote them
set grade_derates {
  slow     {cell {0.95 1.09} net {0.95 1.05} macro {0.90 1.14}}
  typical  {cell {0.95 1.05} net {0.95 1.05} macro {0.90 1.10}}
  fast     {cell {0.91 1.05} net {0.95 1.05} macro {0.86 1.10}}
  flow     {cell {0.91 1.09} net {0.95 1.05} macro {0.86 1.14}}
}

if {![dict exists $grade_derates $grade_role]} {
  error "grade: no derates for role $grade_role"
}
set grade_row [dict get $grade_derates $grade_role]

# cells and nets
set_timing_derate -early -cell_delay [lindex [dict get $grade_row cell] 0]
set_timing_derate -late  -cell_delay [lindex [dict get $grade_row cell] 1]
set_timing_derate -early -net_delay  [lindex [dict get $grade_row net] 0]
set_timing_derate -late  -net_delay  [lindex [dict get $grade_row net] 1]

# macros with a typical view only
set_timing_derate -early -cell_delay [lindex [dict get $grade_row macro] 0] [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay [lindex [dict get $grade_row macro] 1] [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay [lindex [dict get $grade_row macro] 0] [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay [lindex [dict get $grade_row macro] 1] [get_lib_cells */fakeram_256x64]

# transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]


# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan on.
set_case_analysis 1 [get_ports scan_mode]    ;# internal resets held inactive
set_case_analysis 1 [get_ports scan_enable]  ;# flops take SI, clock gates open

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_clock [list -clock clk -reference_pin [get_pins {u_sequencer/u_admit/alloc_beats\[7\]$_DFFE_PP_/CLK}]]
set ring_clock [list -clock ring_clk -reference_pin [get_pins {u_ring/in_valid_raw$_DFF_P_/CLK}]]

proc inputs_of {patterns} {
  set ports [get_ports $patterns -filter "direction == input"]
  if {![llength $ports]} {
    error "no input port matches $patterns"
  }
  return $ports
}
proc outputs_of {patterns} {
  set ports [get_ports $patterns -filter "direction == output"]
  if {![llength $ports]} {
    error "no output port matches $patterns"
  }
  return $ports
}

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

# The tester drives and samples every data port 2 ns from the shift edge.
set clk_ports {s_axis_* m_axis_* key_* seed_* scan_in* scan_out*}
set_input_delay  {*}$core_clock -max 2000 [inputs_of $clk_ports]
set_input_delay  {*}$core_clock -min 0    [inputs_of $clk_ports]
set_output_delay {*}$core_clock -max 2000 [outputs_of $clk_ports]
set_output_delay {*}$core_clock -min 0    [outputs_of $clk_ports]

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

set_input_delay  {*}$ring_clock -max 2000 [inputs_of {ring_in_* ring_out_*}]
set_input_delay  {*}$ring_clock -min 0    [inputs_of {ring_in_* ring_out_*}]
set_output_delay {*}$ring_clock -max 2000 [outputs_of {ring_in_* ring_out_*}]
set_output_delay {*}$ring_clock -min 0    [outputs_of {ring_in_* ring_out_*}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n arrive at any time and reach only their synchronizers.
# Each gets its own domain's clock so that the timer keeps its paths, counted
# from the edge at the pin, since the registers' mean arrival would spend the
# bound on the tree's latency. The bound of half a core cycle then keeps each
# pin close to its synchronizer, so that assertion clears the port flops
# within the cycle.
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 450 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]  ;# asynchronous pins have no hold

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The tester drives clk and ring_clk from one source, in phase, so in shift
# the two clocks are synchronous and every path between them is timed for
# setup and hold. A chain crosses between the domains only through a lockup
# latch on the launching clock, which holds the bit for half a period. With
# scan_enable held at 1 every scan flop takes SI, and the Liberty's D checks
# apply only with SE at 0, so the functional crossings end at no check.

# The Liberty's D checks carry a condition on SE that the timer does not
# apply, so the crossings' last stages still showed hold checks at their D
# pins (144 endpoints, up to 97 ps short, on T5). Those pins are not
# captured while scan_enable is 1, so their hold across the two clocks is
# not checked. Lockup latches, SI pins and flops without scan stay timed.
proc scan_data_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  if {![llength $pins]} {
    error "no scan flop on $clock"
  }
  return $pins
}
set_false_path -hold -from [get_clocks ring_clk] -to [scan_data_pins clk]  ;# D unused while shifting
set_false_path -hold -from [get_clocks clk] -to [scan_data_pins ring_clk]  ;# D unused while shifting
