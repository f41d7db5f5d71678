# ============================================================================
# grt_pre.tcl : before global routing (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================

source $::env(BANK_SCRIPTS)/sdc_after_tree.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)

# Layer adjustments, where the level sets its own: the lower layers carry
# the cells' pin access, so global routing leaves them more room.
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
