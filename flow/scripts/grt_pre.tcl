# ============================================================================
# grt_pre.tcl : before global routing (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================

source $::env(BANK_SCRIPTS)/sdc_after_tree.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)


# Per-layer capacity held back for the detailed router, where the design
# sets it (GRT_LAYER_ADJUSTMENTS: layer and share, in pairs).
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Bank chains from the north half end on a flop of the top near the scan
# ports (scan_tails.tcl). Global routing then routes the new connections
# with the rest.
if {[info exists ::env(SCAN_TAILS)] && $::env(SCAN_TAILS)} {
  source $::env(BANK_SCRIPTS)/scan_tails.tcl
  end_far_bank_chains [ord::get_db_block] $::env(SCAN_TAIL_REACH)
}
