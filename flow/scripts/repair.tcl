# ============================================================================
# repair.tcl : electrical and setup repair after placement
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 3_2_scan_stitch

source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

repair_design -verbose
repair_timing -setup -verbose -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns 100

report_worst_slack -max
report_tns
global_connect
check_supplies
save_stage 3_3_repair
