# ============================================================================
# flat_timing.tcl : flat timing of the top with its banks
# ============================================================================

# Run by OpenSTA (make flat-timing), one corner and one
# mode a session. Each level's netlist and parasitics are those of its own
# sign-off run, so the figures rest on the same extraction.
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set bank    $::env(FLAT_BANK_DIR)
set top     $::env(FLAT_TOP_DIR)
set summary $::env(FLAT_SUMMARY)

switch $corner {
  SS      { set libraries $::env(WC_NLDM_LIB_FILES) }
  FF      { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "flat_timing.tcl: unknown corner $corner" }
}
switch $mode {
  func    { set sdc $::env(FLAT_FUNC_SDC) }
  shift   { set sdc $::env(FLAT_SHIFT_SDC) }
  default { error "flat_timing.tcl: unknown mode $mode" }
}
lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

foreach file [list $bank/layout/final.v $top/layout/final.v \
                   $bank/parasitics/$corner.spef $top/parasitics/$corner.spef $sdc] {
  if {![file exists $file]} {
    error "flat_timing.tcl: missing $file"
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

suppress_msg 1111 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $bank/layout/final.v
read_verilog $top/layout/final.v
link_design compactor

set banks [get_cells -filter "ref_name == bank" *]
if {[llength $banks] != 8} {
  error "flat_timing.tcl: expected 8 banks, found [llength $banks]"
}
read_spef $top/parasitics/$corner.spef
foreach instance $banks {
  read_spef -path [get_full_name $instance] $bank/parasitics/$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1. With the shift mode's constant on scan_en, the lite clock,
# generated at its gate's output, kept only the 134.6 ps of tree behind
# its gate (against 525.8 ps for clk, run top route 03), and the registers
# behind every other clock gate, in the top and in the banks, had no
# clock at all. In shift mode the constant therefore goes on the scan
# enables of the scan registers, where it selects the scan input as the
# port's constant does, and the clock gates' test enables stay free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_registers [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set scan_enables [get_pins -of_objects $scan_registers -filter "lib_pin_name == SE"]
  if {![llength $scan_enables] || [llength $scan_enables] != [llength $scan_registers]} {
    error "flat_timing.tcl: [llength $scan_enables] scan enables on [llength $scan_registers] scan registers"
  }
  set_case_analysis 1 $scan_enables
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  puts "Flat timing: scan_en held at 1 on [llength $scan_enables] scan registers, [llength $gates] clock gates left free"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports [file dirname $summary]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/flat_${mode}_${corner}_hold.rpt

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set tns   [sta::total_negative_slack_cmd max]
set line [format "%s %s setup %.1f ps tns %.1f ps hold %.1f ps" $mode $corner \
  [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
set sink [open $summary a]
puts $sink $line
close $sink
puts "Flat timing: $line"

if {$setup < 0 || $hold < 0} {
  error "flat_timing.tcl: negative slack in $mode at $corner"
}
