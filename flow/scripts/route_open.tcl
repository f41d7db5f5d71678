# ============================================================================
# route_open.tcl : detailed routing of the nets that an earlier stage left
# without wires
# ============================================================================

# The grid ECO (compactor/pdn_eco.tcl) destroys the wires of the signal
# nets that meet new supply shapes. This stage routes them along their
# global-route guides, which the database keeps, in the rounds of
# eco_route.tcl (ECO_DRT_ROUNDS of ECO_DRT_ITERATIONS iterations), and
# keeps every other wire; a supply via that a violation still names after
# a round is removed. The router reads the supply once a session, so the
# stage then writes its database with the named nets unrouted and the
# file ROUTE_AGAIN, and is run again on its own output (up to
# ROUTE_SESSIONS times, flow/compactor.mk). A net without a wire and
# without a guide stops the stage.
source $::env(BANK_SCRIPTS)/stage.tcl
source $::env(BANK_SCRIPTS)/eco_route.tcl
read_db $::env(ROUTE_INPUT)
set block [ord::get_db_block]

# ROUTE_DROP_REPORT names a router report of an earlier session whose
# supply stacks are removed before routing (as drop_supply_stacks does
# after a round), with the wires of the signal nets that it names.
if {[info exists ::env(ROUTE_DROP_REPORT)] && $::env(ROUTE_DROP_REPORT) ne ""} {
  set report $::env(ROUTE_DROP_REPORT)
  if {![llength [violations_of $report]]} {
    error "ROUTE: no violation in $report"
  }
  puts "ROUTE: [drop_supply_stacks $block $report] supply shapes removed for $report"
  set source [open $report]
  set text [read $source]
  close $source
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ROUTE: $report names net $name, which the database lacks"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "ROUTE: wire of $name destroyed"
    }
  }
}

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
file delete $::env(ROUTE_AGAIN)
set state done
if {$open} {
  source $::env(FASTROUTE_TCL)
  set state [route_in_rounds $block $::env(REPORTS_DIR)/route_open_drc.rpt \
    $::env(ECO_DRT_ROUNDS) $::env(ECO_DRT_ITERATIONS) 1]
}
global_connect
write_db $::env(ROUTE_OUTPUT)
if {$state eq "again"} {
  set marker [open $::env(ROUTE_AGAIN) w]
  puts $marker "supply shapes removed; the nets that met them are routed in the next session"
  close $marker
  puts "ROUTE: database written with nets left for the next session"
}
