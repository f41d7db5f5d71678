# ============================================================================
# repair.tcl : electrical and setup repair after placement
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 3_2_scan_stitch

source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

# Routed nets read more slew than their estimates: run bank route 04 had
# 15 pins over the 320 ps limit after extraction (340 ps on a 40-load
# select net routed over 121 um) and 352 pins over 240 ps. The margin keeps
# repair's target below the limit, here and after global route.
set slew_margin 0
if {[info exists ::env(SLEW_MARGIN)]} {
  set slew_margin $::env(SLEW_MARGIN)
}
repair_design -verbose -slew_margin $slew_margin
repair_timing -setup -verbose -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns 100

report_worst_slack -max
report_tns
global_connect
check_supplies
save_stage 3_3_repair
