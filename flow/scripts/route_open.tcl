# ============================================================================
# route_open.tcl : detailed routing of the nets that an earlier stage left
# without wires
# ============================================================================

# The grid ECO (compactor/pdn_eco.tcl) destroys the wires of the signal
# nets that meet new supply shapes. This stage routes them along their
# global-route guides, which the database keeps, in the rounds of
# eco_route.tcl (ECO_DRT_ROUNDS of ECO_DRT_ITERATIONS iterations), and
# keeps every other wire; a supply via that a violation still names after
# a round is removed. A net without a wire and without a guide stops the
# stage.
source $::env(BANK_SCRIPTS)/stage.tcl
source $::env(BANK_SCRIPTS)/eco_route.tcl
read_db $::env(ROUTE_INPUT)
set block [ord::get_db_block]

set open 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr open
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "ROUTE: $open signal nets without wires"
if {[llength $unguided]} {
  error "ROUTE: [llength $unguided] nets without wires have no guide: [lrange $unguided 0 9]"
}
if {$open} {
  source $::env(FASTROUTE_TCL)
  route_in_rounds $block $::env(REPORTS_DIR)/route_open_drc.rpt \
    $::env(ECO_DRT_ROUNDS) $::env(ECO_DRT_ITERATIONS) 1
}
global_connect
write_db $::env(ROUTE_OUTPUT)
