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
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst  [$block findInst $inst_name]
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
