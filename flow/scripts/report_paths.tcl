# ============================================================================
# report_paths.tcl : worst setup paths of a stage's database, for reading
# ============================================================================

# Run in the flow's environment, one corner loaded, for example:
#   make compactor-run COMPACTOR_SCRIPT=flow/scripts/report_paths.tcl \
#     COMPACTOR_CORES=1 CORNERS=slow REPORT_DB=.../5_1_grt.odb
# A database with a clock tree is timed with the flow's SDC read again on
# it (sdc_after_tree.tcl). Parasitics come from REPORT_SPEF where given,
# else from the global route stored in the database, else from
# placement, or from placement where REPORT_ESTIMATE is placement; the
# session says which. REPORT_TO is a pattern of endpoint
# pins (make takes '$' from the command line, so write '?' or '*' for it,
# and for brackets), whose worst path is printed with its clock paths
# expanded; without it the worst path is. REPORT_ENDS
# names a file for the 300 worst endpoints. It judges nothing.
source $::env(BANK_SCRIPTS)/stage.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "report_paths.tcl: load one corner, CORNERS is $::env(CORNERS)"
}
read_libraries
read_db $::env(REPORT_DB)
source $::env(SET_RC_TCL)
set has_tree [llength [get_cells -quiet -hierarchical clkbuf_*]]
if {$has_tree} {
  source $::env(BANK_SCRIPTS)/sdc_after_tree.tcl
} else {
  read_sdc $::env(FLOW_SDC)
}
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  puts "Paths: parasitics from $::env(REPORT_SPEF)"
} elseif {[grt::have_routes] && !([info exists ::env(REPORT_ESTIMATE)] && $::env(REPORT_ESTIMATE) eq "placement")} {
  estimate_parasitics -global_routing
  puts "Paths: parasitics estimated from the stored global route"
} else {
  estimate_parasitics -placement
  puts "Paths: parasitics estimated from placement"
}
puts "Paths: clock tree [expr {$has_tree ? {built, propagated} : {ideal}}], corner $::env(CORNERS)"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
if {[info exists ::env(REPORT_ENDS)]} {
  report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 \
    -format end > $::env(REPORT_ENDS)
}
if {[info exists ::env(REPORT_TO)]} {
  report_checks -path_delay max -to [get_pins $::env(REPORT_TO)] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
} else {
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
