# ============================================================================
# aydin_gcm_func.sdc
# Hand-off func constraints, written by flow/views.tcl
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 909  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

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

# Functional mode holds scan off.
set_case_analysis 0 [get_ports scan_mode]    ;# resets come from their synchronizers
set_case_analysis 0 [get_ports scan_enable]  ;# flops take D, clock gates follow their enables

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_clock [list -clock clk -reference_pin [get_pins {u_aes/data_lane\[2\].u_sbox/s_share0\[1\]$_DFF_P_/CLK}]]
set ring_clock [list -clock ring_clk -reference_pin [get_pins {u_ring/u_reset_sync/stage2$_DFF_P_/CLK}]]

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

# ingress and egress
set_input_delay  {*}$core_clock -max 360 [inputs_of {s_axis_* m_axis_*}]
set_input_delay  {*}$core_clock -min 0   [inputs_of {s_axis_* m_axis_*}]
set_output_delay {*}$core_clock -max 360 [outputs_of {s_axis_* m_axis_*}]
set_output_delay {*}$core_clock -min 0   [outputs_of {s_axis_* m_axis_*}]

# key load
set_input_delay  {*}$core_clock -max 455 [inputs_of key_*]
set_input_delay  {*}$core_clock -min 0   [inputs_of key_*]
set_output_delay {*}$core_clock -max 455 [outputs_of key_*]
set_output_delay {*}$core_clock -min 0   [outputs_of key_*]

# seed
set_input_delay  {*}$core_clock -max 410 [inputs_of seed_*]
set_input_delay  {*}$core_clock -min 0   [inputs_of seed_*]
set_output_delay {*}$core_clock -max 410 [outputs_of seed_*]
set_output_delay {*}$core_clock -min 0   [outputs_of seed_*]

# scan inputs and outputs
# The specification gives these pins no budget in func mode, since the top
# level drives and reads them only in shift. They keep 100 ps each way, so
# that their paths stay timed.
set_input_delay  {*}$core_clock -max 100 [inputs_of scan_in*]
set_input_delay  {*}$core_clock -min 0   [inputs_of scan_in*]
set_output_delay {*}$core_clock -max 100 [outputs_of scan_out*]
set_output_delay {*}$core_clock -min 0   [outputs_of scan_out*]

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

# The ring node and the core exchange held data under a four-phase handshake
# whose requests pass two-flop synchronizers. One core cycle bounds each
# crossing, so the data has settled before its request is seen.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]  ;# same bound back
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]  ;# unrelated clocks have no hold
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]  ;# unrelated clocks have no hold
