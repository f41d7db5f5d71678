# ============================================================================
# eco.tcl : timing repair on a routed database with extracted parasitics
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
read_libraries
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The tree's non-default rules ask for double spacing, which the routed
# clock nets keep from other signals but not from the rails next to their
# gate pins. A detailed route on the routed database then found 1,049 M1
# and M2 spacing violations between the rails and 389 such nets, and still
# 991 after its second pass (run bank route 04, one scan input unbuffered
# by hand). Sign-off holds these nets to the LEF's spacing, so the rules are
# taken off before the repair.
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The kit has one set of extraction rules, so the routed database's own
# extraction serves both corners.
read_spef -corner slow $::env(ECO_PARASITICS)
read_spef -corner fast $::env(ECO_PARASITICS)
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# A swap keeps the cell's footprint and pin shapes, so the routed wires
# stand and the extracted parasitics stay valid. The cells of the worst
# path are swapped one flavor faster (R to L to SL) until setup meets the
# margin. repair_timing's own swaps stop the session in the router's
# callback (signal 11 in GRT addDirtyNet), and with the incremental router
# started first they left 9 nets open (run bank route 05).
proc faster_master {master} {
  set name [$master getName]
  foreach {flavor faster} {_R _L _L _SL} {
    if {[string match *$flavor $name]} {
      set faster_name "[string range $name 0 end-[string length $flavor]]$faster"
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $faster_name]} {
          return NULL
        }
      }
      return [[ord::get_db] findMaster $faster_name]
    }
  }
  return NULL
}

set swapped {}
set margin $::env(ECO_SWAP_MARGIN)
set swap_limit 500
if {[info exists ::env(ECO_SWAP_LIMIT)]} {
  set swap_limit $::env(ECO_SWAP_LIMIT)
}
while {[sta::worst_slack -max] < $margin && [llength $swapped] < $swap_limit} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set changed 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set faster [faster_master [$inst getMaster]]
    if {$faster ne "NULL" && $faster ne ""} {
      $inst swapMaster $faster
      lappend swapped $inst
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
report_worst_slack -max
report_tns
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "ECO: %d cells swapped, setup %.1f ps, hold %.1f ps" \
  [llength [lsort -unique $swapped]] $setup_slack $hold_slack]

# Input ports that meet logic with no buffer, such as a scan input whose
# first flop the stitch joined to the port directly.
proc unbuffered_inputs {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] ||
        [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

set block [block]
set ports [unbuffered_inputs $block]
set results $::env(ECO_RESULTS)
file mkdir $results
# Where the design turns repair off (ECO_REPAIR = 0), the swaps are the
# whole ECO and the misses that remain are left to be listed.
set repair 1
if {[info exists ::env(ECO_REPAIR)]} {
  set repair $::env(ECO_REPAIR)
}
if {!$repair || ($setup_slack >= 0 && $hold_slack >= 0 && ![llength $ports])} {
  if {$repair} {
    puts "ECO: timing met, no net is routed again"
  } else {
    puts [format "ECO: repair left out (ECO_REPAIR = 0), %d unbuffered inputs, no net is routed again" [llength $ports]]
  }
  global_connect
  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc
  file copy -force $results/6_1_fill.sdc $results/6_final.sdc
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells keep their places, so that only new and resized cells move and
# only their nets are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Routing layers and adjustments are session settings, not kept in the
# database.
source $::env(FASTROUTE_TCL)
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}
global_route -start_incremental
remove_fillers

set buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
foreach bterm $ports {
  set name [$bterm getName]
  set input [$bterm getNet]
  set net [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set driver [odb::dbInst_create $block $buffer "${name}_port_buffer"]
  [$driver findITerm A] connect $input
  [$driver findITerm Y] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  puts "ECO: buffer at input $name"
}
global_connect

# Once the incremental router is started, the repair works from global-route
# estimates. The setup and slew margins cover their difference from
# extraction.
if {$setup_slack < 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
  set repair_tns 100
  if {[info exists ::env(ECO_REPAIR_TNS)]} {
    set repair_tns $::env(ECO_REPAIR_TNS)
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $repair_tns -verbose
}
if {$setup_slack < 0 || $hold_slack < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
# Unchanged cells are locked while the new ones are legalized, so that no
# routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst ni $swapped && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# The router can stop on a pin of an untouched net that lost its access
# point next to a new cell (DRT-1231). That net's wire is destroyed too,
# and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    set counts [regexp -all -inline {Number of violations = (\d+)} $log]
    if {[llength $counts] && [lindex $counts end] != 0} {
      error "ECO: detailed route ended with [lindex $counts end] violations"
    }
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || ![llength $pins]} {
    error "ECO: detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set name $pin
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    puts "ECO: [$net getName] routed again for $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
