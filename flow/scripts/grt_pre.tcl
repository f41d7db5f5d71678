# ============================================================================
# grt_pre.tcl : before global routing (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================

source $::env(BANK_SCRIPTS)/sdc_after_tree.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)

