# ============================================================================
# rc_correlate.tcl : global-route estimates against extraction, by net
# ============================================================================

# Run in the flow's environment, one step a session, with RC_STEP, RC_OUT,
# RC_GRT_DB, RC_ROUTE_DB and RC_LAYER_FILE in the environment:
#   make bank-run BANK_SCRIPT=scripts/rc_correlate.tcl
# Steps split, estimate and placement read the global-routed database, and
# extract and extracted the routed one. scripts/rc_fit.py reads RC_OUT.

set step   $::env(RC_STEP)
set out    $::env(RC_OUT)
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias   {V1 V2 V3 V4 V5 V6 V7}
file mkdir $out

# Nets are taken from the database, since a name with brackets or a flat name
# with a slash is no pattern that get_nets matches.
proc report_lengths {file global detailed} {
  grt::create_wl_report_file $file 1
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      grt::report_net_wire_length $net $global $detailed 1 $file
    }
  }
}

# Timing as sign-off reads it: func mode, slow corner alone, clocks propagated.
# The parasitics are loaded before the SDC too, because the SDC picks its
# reference register from the clock arrivals when it is read.
proc load_timing {database parasitics} {
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  define_corners slow
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
  }
  read_db $database
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  uplevel #0 $parasitics
  set block [ord::get_db_block]
  puts "RC: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
}

proc report_timing_to {prefix} {
  report_worst_slack -max -digits 2 > $prefix.wns
  report_tns -max -digits 1 > $prefix.tns
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins net fanout} -digits 2 > $prefix.paths
  report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -format end -digits 2 > $prefix.endpoints
  report_check_types -max_slew -max_capacitance -violators > $prefix.slew
  puts "RC: [file tail $prefix]: [exec cat $prefix.wns], [exec cat $prefix.tns],\
    [sta::max_slew_violation_count] slew violations"
}

# ----------------------------------------------------------------------------
# Estimate split by layer
# ----------------------------------------------------------------------------

# Each layer in turn gets unit R and C and the others almost none, so that
# an estimate is linear in the layer values and can be fitted. A last pass
# keeps only the via resistance.
if {$step eq "split"} {
  read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
  read_db $::env(RC_GRT_DB)
  proc clear_rc {} {
    foreach layer $::layers { set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1e-9 }
    foreach via $::vias { set_layer_rc -via $via -resistance 1e-9 }
  }
  foreach layer $layers {
    clear_rc
    set_layer_rc -layer $layer -resistance 1 -capacitance 1
    estimate_parasitics -global_routing -spef_file $out/unit_$layer.spef
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach layer $layers { set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1e-9 }
  estimate_parasitics -global_routing -spef_file $out/unit_vias.spef

  grt::have_routes
  report_lengths $out/global.wl 1 0
  set clocks [open $out/clock.nets w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { puts $clocks [$net getName] }
  }
  close $clocks
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The rules hold no via resistance, so the cuts get the values that sign-off
# gives them before it extracts.
if {$step eq "extract"} {
  read_db $::env(RC_ROUTE_DB)
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  report_lengths $out/routed.wl 0 1
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/extracted.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

if {$step eq "estimate"} {
  set name [file rootname [file tail $::env(RC_LAYER_FILE)]]
  load_timing $::env(RC_GRT_DB) {
    source $::env(RC_LAYER_FILE)
    estimate_parasitics -global_routing -spef_file $out/estimate_$name.spef
  }
  report_timing_to $out/estimate_$name
}

if {$step eq "placement"} {
  load_timing $::env(RC_GRT_DB) {
    source $::env(RC_LAYER_FILE)
    estimate_parasitics -placement
  }
  report_timing_to $out/placement_[file rootname [file tail $::env(RC_LAYER_FILE)]]
}

if {$step eq "extracted"} {
  load_timing $::env(RC_ROUTE_DB) {read_spef $::env(RC_OUT)/extracted.spef}
  report_timing_to $out/extracted
}
