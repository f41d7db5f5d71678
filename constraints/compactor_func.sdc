# ============================================================================
# compactor_func.sdc : functional clocks and port budgets of the top
# ============================================================================

# Modes: func for sign-off, and flow (the default), which is func with
# scan_en left free so that placement and repair also see shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func flow}} {
  error "compactor_func.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

# ----------------------------------------------------------------------------
# Register clock
# ----------------------------------------------------------------------------

# lite_clk is clk through the lite clock gate, which passes every second
# pulse, so its rising edges fall on clk edges 1, 5, 9 and so on. The gate is
# found by its cell and instance, not by a module pin, because sign-off
# reads the netlist flat.
set lite_gate [get_cells -hierarchical -filter "ref_name =~ ICGx1* && full_name =~ lite_gate/*"]
if {[llength $lite_gate] != 1} {
  error "compactor_func.sdc: expected one lite clock gate, found [llength $lite_gate]"
}

# The flow loads the slow and the fast corner in one session, and OpenSTA
# then gives a generated clock the other corner's latency up to its source
# (lite registers read 170 ps early at SS after run top tree 09, with
# phantom misses of -196 ps setup and -253 ps hold between the
# domains). In the flow the lite registers therefore stay on clk behind an
# ordinary clock gate. Paths between the domains keep their worst case of
# one clk period, lite-to-lite paths are timed at one period instead of
# two, and the lite ports get the two periods that sign-off gives them.
if {$mode ne "flow"} {
  create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $lite_gate -filter "lib_pin_name == GCLK"]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Scan enable is held low in functional mode, and left free in the flow.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
if {$mode eq "flow"} {
  set lite $core
} else {
  set lite [at_mean_arrival lite_clk]
}

# ----------------------------------------------------------------------------
# AXI4-Lite slave
# ----------------------------------------------------------------------------

set lite_inputs  [get_ports -filter "direction == input"  lite_*]
set lite_outputs [get_ports -filter "direction == output" lite_*]

set_input_delay  {*}$lite -max 1000 $lite_inputs
set_input_delay  {*}$lite -min 0    $lite_inputs
set_output_delay {*}$lite -max 1000 $lite_outputs
set_output_delay {*}$lite -min 0    $lite_outputs
if {$mode eq "flow"} {
  set_multicycle_path 2 -setup      -from $lite_inputs
  set_multicycle_path 1 -hold  -end -from $lite_inputs
  set_multicycle_path 2 -setup      -to   $lite_outputs
  set_multicycle_path 1 -hold  -end -to   $lite_outputs
}

# ----------------------------------------------------------------------------
# AXI4 master
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$core -max 550 $axi_inputs
set_input_delay  {*}$core -min 0   $axi_inputs
set_output_delay {*}$core -max 550 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Through bus
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 450 [get_ports {through_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {through_in[*]}]
set_output_delay {*}$core -max 450 [get_ports {through_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {through_out[*]}]

# ----------------------------------------------------------------------------
# Fill link
# ----------------------------------------------------------------------------

set fill_inputs  [get_ports -filter "direction == input"  fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]

set_input_delay  {*}$core -max 400 $fill_inputs
set_input_delay  {*}$core -min 0   $fill_inputs
set_output_delay {*}$core -max 400 $fill_outputs
set_output_delay {*}$core -min 0   $fill_outputs

# ----------------------------------------------------------------------------
# Clock enable and resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pin and feed two-flop synchronizers,
# so each is timed in the domain that samples it, under the default budget.
set_input_delay {*}$core -max 400 [get_ports {clk_lite_en rst_n}]
set_input_delay {*}$core -min 0   [get_ports {clk_lite_en rst_n}]
set_input_delay {*}$lite -max 400 [get_ports rst_lite_n]
set_input_delay {*}$lite -min 0   [get_ports rst_lite_n]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_in[*]}]
if {$mode eq "flow"} {
  set scan_inputs [get_ports {scan_in[*] scan_en}]
}

set_input_delay  {*}$core -max 400 $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

# In the flow, scan_en fans out to every flop and clock gate, but it only
# switches between shift and capture at the 10 ns shift clock. Its paths
# get ten capture cycles, so that repair does not chase a tree that
# sign-off holds constant in func and times at 10 ns in shift. The hold
# multiplier counts capture cycles too, which keeps the hold check at the
# launch edge for lite_clk endpoints as well.
if {$mode eq "flow"} {
  set_multicycle_path 10 -setup      -from [get_ports scan_en]
  set_multicycle_path 9  -hold  -end -from [get_ports scan_en]
}
