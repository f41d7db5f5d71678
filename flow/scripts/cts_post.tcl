# ============================================================================
# cts_post.tcl : after the clock tree (POST_CTS_TCL)
# ============================================================================

set block [[[ord::get_db] getChip] getBlock]

# ----------------------------------------------------------------------------
# Delay chains ahead of divided clocks
# ----------------------------------------------------------------------------

# The tree builder finds no path through a clock gate whose output carries a
# generated clock (CTS-0179), and then pads the gate's input with a chain of
# delay buffers, 580 ps at the top. The chain is taken out again, so that the
# divided clock's registers sit near the rest of the tree.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set gate [$block findInst [get_full_name [$source instance]]]
    set clock_pin ""
    foreach iterm [$gate getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    set removed 0
    while 1 {
      set net [$clock_pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match *delaybuf_* [$driver getName]] ||
          [llength [$net getITerms]] != 2} {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upstream
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    puts "Clock tree: $removed delay buffers removed ahead of [$gate getName]"
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro clock pin held off the tree joins the output net of the nearest
# leaf buffer that serves registers of the same root clock.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set early_masters {}
if {[info exists ::env(MACRO_TREE_EARLY)]} {
  set early_masters $::env(MACRO_TREE_EARLY)
}
set ::early_clock_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst  [$block findInst $inst_name]
  if {[[$inst getMaster] getName] in $early_masters} {
    lappend ::early_clock_pins $entry
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set box   [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {![string match "*_$root_name" [$leaf getName]]} {
      continue
    }
    set location [$leaf getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no leaf buffer of clock $root_name for $inst_name/$pin_name"
  }
  set net [[$best findITerm Y] getNet]
  $iterm connect $net
  puts [format "Clock tree: %s/%s on %s (%.1f um away)" $inst_name $pin_name \
    [$net getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which only
# the built tree gives, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early taps: hard blocks and divided-clock gates
# ----------------------------------------------------------------------------

# A hardened block clocks its registers its own insertion delay after its
# clock pin, and a gate that makes a divided clock clocks its registers the
# gate's subtree after its input. Each such pin is moved to the tree net
# whose arrival plus that delay comes nearest the mean arrival at the root
# clock's registers, so that the registers behind it line up with the rest.
# A block's delay is the max_clock_tree_path of its slow view; a gate's is
# measured on the built tree.
proc early_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "cts_post.tcl: no arrival at $pin"
  }
  return $value
}

proc early_mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      continue
    }
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    error "cts_post.tcl: no register clock pin has an arrival"
  }
  return [expr {$total / $count}]
}

proc early_view_delay {lib master} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "cell (\"$master\")" $text]
  if {$start < 0} {
    set start [string first "cell(\"$master\")" $text]
  }
  if {$start < 0} {
    error "cts_post.tcl: no cell $master in $lib"
  }
  set text [string range $text $start end]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "cts_post.tcl: no max_clock_tree_path for $master in $lib"
  }
  return $delay
}

# Candidate taps: the root net and every net that a tree buffer drives, with
# the arrival at the driver's output and its location.
proc early_candidates {block root_name} {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || ![string match "*_$root_name" $name]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set location [$inst getLocation]
    lappend candidates [list $net [early_arrival $name/Y] \
      [lindex $location 0] [lindex $location 1]]
  }
  return $candidates
}

# Each moved pin gets a buffer of its own beside it, so that the tap adds
# one input load to the tree net. Only nets driven within EARLY_TAP_RADIUS
# of the pin are candidates, and their wire is counted at 0.25 ps a micron
# on top of the buffer's 25 ps.
proc early_tap {block iterm target candidates index} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
    if {$distance > $::env(EARLY_TAP_RADIUS)} {
      continue
    }
    set cost [expr {abs($arrival + 25.0 + 0.25 * $distance - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no tree net within $::env(EARLY_TAP_RADIUS) um of an early tap"
  }
  set master [[ord::get_db] findMaster $::env(EARLY_TAP_BUFFER)]
  set buffer [odb::dbInst_create $block $master "clkbuf_early_$index"]
  set output [odb::dbNet_create $block "clknet_early_$index"]
  $output setSigType CLOCK
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 0]
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  set distance [ord::dbu_to_microns [expr {abs([lindex $best 2] - $x) + abs([lindex $best 3] - $y)}]]
  return [list [[lindex $best 0] getName] [lindex $best 1] $buffer \
    [expr {[lindex $best 1] + 25.0 + 0.25 * $distance}]]
}

# After legalization a tap can miss its estimate, by the buffer's load and
# the wire to it. The tap is then moved once to the net that meets the
# target with the error measured at its first net added.
proc early_retap {block buffer pin_name target estimate candidates} {
  set error [expr {[early_arrival $pin_name] - $estimate}]
  set box [[$buffer findITerm A] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
    if {$distance > $::env(EARLY_TAP_RADIUS)} {
      continue
    }
    set cost [expr {abs($arrival + 25.0 + 0.25 * $distance + $error - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  set input [$buffer findITerm A]
  if {$best eq ""} {
    return [[$input getNet] getName]
  }
  $input disconnect
  $input connect [lindex $best 0]
  return [[lindex $best 0] getName]
}

set early_targets {}
if {[info exists ::env(EARLY_ROOT_CLOCK)]} {
  set root_clock [get_clocks $::env(EARLY_ROOT_CLOCK)]
  set root_pins  [all_registers -clock $root_clock -clock_pins]
  set mean_root  [early_mean_arrival $root_pins]
  puts [format "Clock tree: mean arrival at %d registers of %s: %.1f ps" \
    [llength $root_pins] $::env(EARLY_ROOT_CLOCK) $mean_root]
  set candidates [early_candidates $block $::env(EARLY_ROOT_CLOCK)]

  # Gates of divided clocks, measured before any pin moves.
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set gate_name [get_full_name [$source instance]]
      set gate [$block findInst $gate_name]
      set iterm [$gate findITerm CLK]
      if {$iterm eq "NULL"} {
        continue
      }
      set behind [expr {[early_mean_arrival [all_registers -clock $clock -clock_pins]] \
                        - [early_arrival $gate_name/CLK]}]
      lappend early_targets [list $iterm [expr {$mean_root - $behind}] \
        "$gate_name/CLK ([get_property $clock full_name], $behind ps behind)"]
    }
  }
  foreach entry $::early_clock_pins {
    lassign $entry inst_name pin_name root_name
    set inst  [$block findInst $inst_name]
    set delay [early_view_delay $::env(EARLY_VIEW) [[$inst getMaster] getName]]
    lappend early_targets [list [$inst findITerm $pin_name] [expr {$mean_root - $delay}] \
      "$inst_name/$pin_name ($delay ps behind)"]
  }
  set index 0
  set taps {}
  foreach entry $early_targets {
    lassign $entry iterm target label
    lassign [early_tap $block $iterm $target $candidates $index] net arrival buffer estimate
    lappend taps [list $iterm $target $buffer $estimate]
    incr index
    puts [format "Clock tree: %s on %s (arrival %.1f ps, target %.1f ps)" \
      $label $net $arrival $target]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set candidates [early_candidates $block $::env(EARLY_ROOT_CLOCK)]
  foreach tap $taps {
    lassign $tap iterm target buffer estimate
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [early_arrival $name]
    if {abs($arrival - $target) > $::env(EARLY_TAP_TOLERANCE)} {
      set net [early_retap $block $buffer $name $target $estimate $candidates]
      puts [format "Clock tree: %s at %.1f ps (target %.1f ps) moved to %s" \
        $name $arrival $target $net]
    }
  }
  estimate_parasitics -placement
  foreach tap $taps {
    lassign $tap iterm target
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "Clock tree: %s now arrives at %.1f ps (target %.1f ps)" \
      $name [early_arrival $name] $target]
  }
  foreach clock [all_clocks] {
    puts [format "Clock tree: mean arrival at registers of %s: %.1f ps" \
      [get_property $clock full_name] \
      [early_mean_arrival [all_registers -clock $clock -clock_pins]]]
  }
}

# ----------------------------------------------------------------------------
# Scan chains on the built tree
# ----------------------------------------------------------------------------

if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source $::env(BANK_SCRIPTS)/scan_restitch.tcl
  restitch_chains $::env(SCAN_CHAIN_FIRST) $::env(SCAN_CHAIN_COUNT)
  estimate_parasitics -placement
}

# The tree before repair is kept for inspection.
write_db $::env(RESULTS_DIR)/4_0_tree.odb

set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
set repair both
if {[info exists ::env(TREE_REPAIR)]} {
  set repair $::env(TREE_REPAIR)
}
switch $repair {
  both    { repair_timing_helper }
  hold    { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose }
  none    { puts "Clock tree: no timing repair" }
  default { error "cts_post.tcl: unknown TREE_REPAIR $repair" }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
