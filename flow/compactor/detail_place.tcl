# ============================================================================
# detail_place.tcl : legal placement and timing reports of the top
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 3_3_repair

source $::env(FASTROUTE_TCL)

# The detailed placer takes every blockage as hard, even a partial one, and
# the edge bands' port buffers would find no row; global placement has
# already kept the bands sparse, so their blockages go before legalization.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] < 100.0 && [$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies
check_constrained

save_stage 3_4_detail_place
file copy -force $::env(RESULTS_DIR)/3_4_detail_place.odb $::env(BANK_WORK)/placed.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

report_checks -scenes slow -path_delay max -group_path_count 20 \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/3_4_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/3_4_hold.rpt
report_checks -unconstrained > $reports/3_4_unconstrained.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

report_checks -scenes slow -path_delay max -group_path_count 40 -format json \
  > $reports/3_4_setup.json
puts [exec python3 [file dirname [info script]]/path_summary.py $reports/3_4_setup.json]
