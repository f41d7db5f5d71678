# ============================================================================
# bank.sdc : clock and port budgets of the bank partition
# ============================================================================

# Modes: func and shift for sign-off, and flow (the default), which is func
# with scan_en left free so that placement and repair also see shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "bank.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Scan enable selects D or SI at every flop and opens every clock gate. It is
# held low in func and high in shift, so each sign-off mode times one path.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set lane_inputs [get_ports {
  control_valid control_opcode[*] control_argument[*]
  request_credit[*] deliver_valid[*] deliver_data[*]
  drain_valid drain_buffer drain_address[*]
}]
set lane_outputs [get_ports {
  control_busy request_valid[*] request_data[*] readout_valid
  drain_return_valid drain_return_data[*]
}]
set top_inputs      [get_ports {rst_n bank_index[*]}]
set through_inputs  [get_ports {through_in[*]}]
set through_outputs [get_ports {through_out[*]}]
set scan_inputs     [get_ports {scan_in[*]}]
set scan_outputs    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every lane path runs from a register on one side of the edge to a register
# on the other, so the top keeps 600 ps of the cycle and the bank 400 ps.
# rst_n leaves the top's reset synchronizer and bank_index is tied at the
# top, so both are held to the same budget as the lanes.
# The through bus crosses a channel between two banks, which share the
# cycle evenly.
if {$mode eq "shift"} {
  set lane_delay    3000
  set through_delay 3000
  set scan_delay    3000
} else {
  set lane_delay    600
  set through_delay 500
  set scan_delay    600
}

set_input_delay  {*}$outside -max $lane_delay    $lane_inputs
set_input_delay  {*}$outside -min 0              $lane_inputs
set_input_delay  {*}$outside -max $lane_delay    $top_inputs
set_input_delay  {*}$outside -min 0              $top_inputs
set_input_delay  {*}$outside -max $through_delay $through_inputs
set_input_delay  {*}$outside -min 0              $through_inputs
set_input_delay  {*}$outside -max $scan_delay    $scan_inputs
set_input_delay  {*}$outside -min 0              $scan_inputs

set_output_delay {*}$outside -max $lane_delay    $lane_outputs
set_output_delay {*}$outside -min 0              $lane_outputs
set_output_delay {*}$outside -max $through_delay $through_outputs
set_output_delay {*}$outside -min 0              $through_outputs
set_output_delay {*}$outside -max $scan_delay    $scan_outputs
set_output_delay {*}$outside -min 0              $scan_outputs

# In the flow, scan_en is timed so that shift paths get hold repair. It only
# changes while the clock is slow or stopped, so its tree gets the whole
# cycle rather than an at-speed budget.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
