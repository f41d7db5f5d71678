# ============================================================================
# compactor_shift.sdc : scan shift clocks and port budgets of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# scan_en holds the lite clock gate open, so lite_clk follows clk pulse for
# pulse. OpenSTA passes no edge through a gate whose SE is tied high, so the
# gate output gets a combinational clock of its own.
set lite_gate [get_cells -hierarchical -filter "ref_name =~ ICGx1* && full_name =~ lite_gate/*"]
if {[llength $lite_gate] != 1} {
  error "compactor_shift.sdc: expected one lite clock gate, found [llength $lite_gate]"
}
create_generated_clock -name lite_clk -source [get_ports clk] -combinational \
  [get_pins -of_objects $lite_gate -filter "lib_pin_name == GCLK"]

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

# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

set lite_inputs  [get_ports -filter "direction == input"  lite_*]
set lite_outputs [get_ports -filter "direction == output" lite_*]
set core_inputs  [get_ports -filter "direction == input" {fill_* axi_* through_in[*] scan_in[*] clk_lite_en rst_n}]
set core_outputs [get_ports -filter "direction == output" {fill_* axi_* through_out[*] scan_out[*]}]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set_input_delay  {*}$lite -max 3000 [concat $lite_inputs [get_ports rst_lite_n]]
set_input_delay  {*}$lite -min 0    [concat $lite_inputs [get_ports rst_lite_n]]
set_output_delay {*}$lite -max 3000 $lite_outputs
set_output_delay {*}$lite -min 0    $lite_outputs
