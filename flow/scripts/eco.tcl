# ============================================================================
# eco.tcl : timing repair on a routed database with extracted parasitics
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
read_libraries
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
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
# extraction serves every corner loaded. It is read before the SDC: the
# SDC's port budgets count from the register whose clock arrival lies
# nearest the mean over the corners loaded, measured while the SDC is
# read. Read before the parasitics, the arrivals had no wire, the ECO
# took another register than sign-off, and read hold at FF from the
# through_in ports into bank_4 at +11.7 ps where sign-off read -0.06 ps
# (runs top ECO 06 to 08).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)
}

# ECO_SDC_MODE gives the session the SDC's sign-off mode in place of its
# flow mode, with one corner loaded as sign-off times it. The flow mode
# keeps the lite registers on clk, so the mean clock arrival and the
# register that it picks can differ from sign-off's, and with both
# corners loaded the register is picked over both. The sign-off modes
# create lite_clk as a generated clock, which needs one corner a session.
if {[info exists ::env(ECO_SDC_MODE)]} {
  if {[llength $::env(CORNERS)] != 1} {
    error "eco.tcl: ECO_SDC_MODE needs one corner, CORNERS is $::env(CORNERS)"
  }
  set ::env(SIGNOFF_MODE) $::env(ECO_SDC_MODE)
  puts "ECO: SDC in mode $::env(ECO_SDC_MODE), corner $::env(CORNERS)"
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Nets that repair makes or changes have no extracted parasitics, and with
# no estimate source the estimator gives them no wire at all: a buffer
# inserted on a routed net of the bank read 0.00 fF of wire, and 0.06 fF
# with the placement source, while the nets left alone kept their
# extraction through repair_design and repair_timing. On the top's third
# repair trial (run top ECO 03) repair met setup at +4.3 ps on such
# estimates, and the extraction read -51.3 ps where a repair buffer drives
# 36.1 fF. ECO_PARASITICS_SOURCE = placement estimates the changed nets
# from their Steiner trees and the layer RC of SET_RC_TCL. The bank's
# signed-off ECO (run bank route 05) ran without it and keeps that setting.
if {[info exists ::env(ECO_PARASITICS_SOURCE)]} {
  est::set_parasitics_src $::env(ECO_PARASITICS_SOURCE)
  puts "ECO: parasitics of changed nets estimated from $::env(ECO_PARASITICS_SOURCE)"
}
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
# The flow's later stages read the SDC that the ECO writes. A session in
# a sign-off mode passes on its input's flow-mode SDC instead, since the
# flow's two-corner sessions need the flow mode.
proc write_constraints {results} {
  if {[info exists ::env(ECO_SDC_MODE)]} {
    set source [file join [file dirname $::env(ECO_DATABASE)] 6_final.sdc]
    if {![file exists $source]} {
      error "eco.tcl: $source is missing"
    }
    file copy -force $source $results/6_1_fill.sdc
  } else {
    write_sdc -no_timestamp $results/6_1_fill.sdc
  }
  file copy -force $results/6_1_fill.sdc $results/6_final.sdc
}
# Where the design turns repair off (ECO_REPAIR = 0), the swaps are the
# whole ECO and the misses that remain are left to be listed.
set repair 1
if {[info exists ::env(ECO_REPAIR)]} {
  set repair $::env(ECO_REPAIR)
}
set design_forced [expr {[info exists ::env(ECO_DESIGN_REPAIR)] && $::env(ECO_DESIGN_REPAIR)}]
if {!$repair || ($setup_slack >= 0 && $hold_slack >= 0 && ![llength $ports] && !$design_forced)} {
  if {$repair} {
    puts "ECO: timing met, no net is routed again"
  } else {
    puts [format "ECO: repair left out (ECO_REPAIR = 0), %d unbuffered inputs, no net is routed again" [llength $ports]]
  }
  global_connect
  write_db $results/6_1_fill.odb
  write_constraints $results
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells keep their places, so that only new and resized cells move and
# only their nets are routed again.
# A threshold-voltage flavor keeps the cell's footprint and pin shapes
# (the kit's flavors differ only in their implant layers). Where
# ECO_KEEP_SWAPPED_WIRES is 1, a cell whose flavor alone changed, by the
# swaps above or by repair, counts as unchanged: it is not legalized and
# its nets keep their wires. On run top route 03, repair's 1,341 flavor
# changes otherwise sent about 4,000 nets of the crossbar spine to the
# router, which then stopped at 1,027 violations against routed wires.
# The bank's route 05 counted them as changed.
set keep_swapped [expr {[info exists ::env(ECO_KEEP_SWAPPED_WIRES)] && $::env(ECO_KEEP_SWAPPED_WIRES)}]
proc cell_key {inst} {
  set master [[$inst getMaster] getName]
  if {$::keep_swapped} {
    regsub {_(R|L|SL)$} $master {} master
  }
  return [list $master [$inst getLocation]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_key $inst]
}
# Each net's pins, since a buffer that repair removes joins two nets whose
# cells all stay in place.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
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

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------

# The tree builder left a few registers far from their leaf buffer: on run
# top route 03 one register sat 93 um from its leaf (139.8 ps of clock
# slew at TT against 60), and a clock gate's leaf spread over 72 um (60 to
# 70 ps on eight registers). On a clock net with a register whose clock
# slew at the slow corner exceeds ECO_CLOCK_SLEW, the loads farther than
# ECO_CLOCK_REACH um from the driver get, in groups within ECO_CLOCK_GROUP
# um, a clock buffer of their own halfway between the driver and the
# group, so that neither wire is longer than about half the old one.
proc split_far_clock_sinks {block limit reach group_reach master} {
  set units [$block getDbUnitsPerMicron]
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set count 0
  foreach net [dict values $nets] {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    # Loads by distance from the driver, farthest first
    set far {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend far [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set far [lsort -integer -decreasing -index 0 $far]
    set remaining {}
    foreach entry $far {
      if {[lindex $entry 0] > $reach * $units} {
        lappend remaining $entry
      }
    }
    set k 0
    while {[llength $remaining]} {
      lassign [lindex $remaining 0] distance seed sx sy
      set group {}
      set rest {}
      foreach entry $remaining {
        lassign $entry d iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= $group_reach * $units} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set remaining $rest
      set cx 0
      set cy 0
      foreach entry $group {
        set cx [expr {$cx + [lindex $entry 2]}]
        set cy [expr {$cy + [lindex $entry 3]}]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      set name "[$net getName]_far$k"
      incr k
      set new_net [odb::dbNet_create $block $name]
      $new_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      foreach entry $group {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
      $buffer setPlacementStatus PLACED
      incr count
      puts [format "ECO: clock buffer %s for %d registers %.1f um from %s" $name \
        [llength $group] [expr {double($distance) / $units}] [[$driver getInst] getName]]
    }
  }
  return $count
}

if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set clock_buffers [split_far_clock_sinks $block $::env(ECO_CLOCK_SLEW) \
    $::env(ECO_CLOCK_REACH) $::env(ECO_CLOCK_GROUP) [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]]
  puts "ECO: $clock_buffers clock buffers for far registers"
  global_connect
}

# Once the incremental router is started, the repair works from global-route
# estimates. The setup and slew margins cover their difference from
# extraction.
# Design repair runs with setup repair, or always where ECO_DESIGN_REPAIR
# is 1 (the top, whose slew misses do not follow its setup misses).
set design_repair [expr {$setup_slack < 0}]
if {[info exists ::env(ECO_DESIGN_REPAIR)] && $::env(ECO_DESIGN_REPAIR)} {
  set design_repair 1
}
if {$design_repair} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
}
if {$setup_slack < 0} {
  set repair_tns 100
  if {[info exists ::env(ECO_REPAIR_TNS)]} {
    set repair_tns $::env(ECO_REPAIR_TNS)
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $repair_tns -verbose
}
# The hold margin of the flow (HOLD_SLACK_MARGIN) covers the estimate
# before routing; on the extraction a smaller one may serve, and each ps
# of margin adds buffers that must find a site among routed cells.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {$setup_slack < 0 || $hold_slack < 0} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells that the tree or a clock pin joins never move, so that no clock
# wire is routed again.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# New and resized cells that overlap another cell or stand off the rows'
# sites: an index of every placed cell by row and by bins of 2 um.
proc illegal_cells {block cells} {
  set units [$block getDbUnitsPerMicron]
  set bin [expr {2 * $units}]
  set row [lindex [$block getRows] 0]
  set height [[$row getSite] getHeight]
  set origin_y [lindex [$row getOrigin] 1]
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set index [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {([$box yMin] - $origin_y) / $height}]
    set y1 [expr {([$box yMax] - $origin_y - 1) / $height}]
    set x0 [expr {[$box xMin] / $bin}]
    set x1 [expr {([$box xMax] - 1) / $bin}]
    for {set y $y0} {$y <= $y1} {incr y} {
      for {set x $x0} {$x <= $x1} {incr x} {
        dict lappend index $y,$x $inst
      }
    }
  }
  set illegal {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {![$inst isPlaced] || ([$box yMin] - $origin_y) % $height ||
        ([$box xMin] - $origin_x) % $site_width} {
      lappend illegal $inst
      continue
    }
    set y [expr {([$box yMin] - $origin_y) / $height}]
    set overlap 0
    for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin && !$overlap} {incr x} {
      if {![dict exists $index $y,$x]} {
        continue
      }
      foreach other [dict get $index $y,$x] {
        if {$other eq $inst} {
          continue
        }
        set o [$other getBBox]
        if {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax] &&
            [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      lappend illegal $inst
    }
  }
  return $illegal
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that routed cells keep their places. With the legalizer's default
# search of 27 um, 93 of 1,510 repair buffers on run top route 03 found no
# site (DPL-0033); ECO_MAX_DISPLACEMENT widens the search.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_key $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $changed] new or changed cells to legalize"
set displacement {0 0}
if {[info exists ::env(ECO_MAX_DISPLACEMENT)]} {
  set displacement $::env(ECO_MAX_DISPLACEMENT)
}
catch {detailed_placement -max_displacement $displacement} message
set illegal [illegal_cells $block $changed]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $illegal]} {
  foreach inst [lrange $illegal 0 19] {
    puts "ECO: no legal site for [$inst getName] at [$inst getLocation]"
  }
  error "ECO: [llength $illegal] cells found no legal site"
}
check_placement -verbose
puts "ECO: [llength $changed] new or changed cells legalized"
report_worst_slack -max
report_worst_slack -min
write_db $results/eco_placed.odb
# A trial can stop here and be judged at placement.
if {[info exists ::env(ECO_STOP_AFTER_PLACEMENT)] && $::env(ECO_STOP_AFTER_PLACEMENT)} {
  puts "ECO: stopped after placement (ECO_STOP_AFTER_PLACEMENT)"
  exit
}

# Nets of new, resized and moved cells, and nets whose pins changed, are
# routed again. A threshold-voltage swap keeps the cell's pin shapes (the
# kit's flavors differ only in their implant layers), so where
# ECO_KEEP_SWAPPED_WIRES is 1 swapped cells' nets keep their wires; the
# bank's route 05 routed them again.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] &&
      (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
puts "ECO: [dict size $touched] nets with changed pins"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {($keep_swapped || $inst ni $swapped) && [dict exists $before $name] &&
      [dict get $before $name] eq [cell_key $inst]} {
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
# Nets on pins that the router refused in an earlier attempt (DRT-1231),
# whose wires are freed before the first route so that no attempt is
# spent on them.
if {[info exists ::env(ECO_FREE_NETS)]} {
  foreach name $::env(ECO_FREE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: no net $name in ECO_FREE_NETS"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name $net
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

source $::env(BANK_SCRIPTS)/eco_route.tcl
set report $::env(REPORTS_DIR)/eco_drc.rpt
set rounds 1
set iterations 0
if {[info exists ::env(ECO_DRT_ROUNDS)]} {
  set rounds $::env(ECO_DRT_ROUNDS)
  set iterations $::env(ECO_DRT_ITERATIONS)
}
route_in_rounds $block $report $rounds $iterations
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies

write_db $results/6_1_fill.odb
write_constraints $results
