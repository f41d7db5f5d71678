# ============================================================================
# route_finish.tcl : second stage of the top's detailed route
# ============================================================================

# The first stage is the flow's detailed route stopped after a set number
# of iterations (COMPACTOR_DRT_FIRST, flow/compactor.mk). Its database
# keeps every wire, and its report (ROUTE_FIRST_REPORT) the violations
# left. The router keeps the wires of nets that it is not given, so this
# stage takes off the wires of every signal net that the report names and
# routes those nets again along their global-route guides, in the rounds
# of eco_route.tcl (ECO_DRT_ROUNDS of ECO_DRT_ITERATIONS iterations; the
# nets named after a round are routed again together, and the last round
# runs to the router's own end). Antennas are then repaired as the flow's
# own detailed route does, and the routed database is written. A
# violation left after the last round, a violation that names no signal
# net, a net without a wire or guide, or a report that does not parse
# stops the stage.
source $::env(BANK_SCRIPTS)/stage.tcl
source $::env(BANK_SCRIPTS)/eco_route.tcl
read_db $::env(ROUTE_INPUT)
set block [ord::get_db_block]

set report $::env(ROUTE_FIRST_REPORT)
if {![file exists $report]} {
  error "ROUTE: no report $report from the first stage"
}
set source [open $report]
set text [read $source]
close $source
set listed [regexp -all -line {^violation type: } $text]
set violations [violations_of $report]
if {[llength $violations] != $listed} {
  error "ROUTE: $report lists $listed violations, of which [llength $violations] parse"
}
puts "ROUTE: the first stage left $listed violations"

set nets {}
set other 0
foreach violation $violations {
  set srcs [lindex $violation 0]
  set signal 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ROUTE: $report names net $name, which the database lacks"
    }
    if {![$net isSpecial]} {
      dict set nets $name $net
      set signal 1
    }
  }
  if {!$signal} {
    incr other
    puts "ROUTE: violation without a signal net: $srcs"
  }
}
if {$other} {
  error "ROUTE: $other violations name no signal net, which routing again cannot mend"
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]]} {
    error "ROUTE: net [$net getName] has no guide"
  }
}
puts "ROUTE: wires of [dict size $nets] signal nets taken off"

source $::env(FASTROUTE_TCL)
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {[dict size $nets]} {
  route_in_rounds $block $drc $::env(ECO_DRT_ROUNDS) $::env(ECO_DRT_ITERATIONS)
}

# Antenna repair as in the flow's detailed route: diodes, then a route of
# the nets that they join, up to MAX_REPAIR_ANTENNAS_ITER_DRT times.
set repairs 1
if {[repair_antennas]} {
  route_in_rounds $block $drc $::env(ECO_DRT_ROUNDS) $::env(ECO_DRT_ITERATIONS)
}
while {[check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_in_rounds $block $drc $::env(ECO_DRT_ROUNDS) $::env(ECO_DRT_ITERATIONS)
  incr repairs
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "ROUTE: the design has unrouted nets"
}
report_design_area
write_db $::env(RESULTS_DIR)/5_2_route.odb
