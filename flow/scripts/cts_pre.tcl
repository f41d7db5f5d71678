# ============================================================================
# cts_pre.tcl : before the clock tree (PRE_CTS_TCL)
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks them well
# before the registers around them. Their clock pins leave the clock net
# here and join the register tree in cts_post.tcl. Hard blocks whose clock
# pins are named in MACRO_TREE_KEEP stay on the net (the top's banks, whose
# insertion delay the tree builder balances from their views).
set ::macro_clock_pins {}
set keep {}
if {[info exists ::env(MACRO_TREE_KEEP)]} {
  set keep $::env(MACRO_TREE_KEEP)
}
set block [[[ord::get_db] getChip] getBlock]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $keep} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"

# The platform estimates clock wires at the lower layers' resistance; the
# tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock gates cloned for their register groups
# ----------------------------------------------------------------------------

# A gate is clocked its own subtree ahead of its registers, so its enable
# loses that time. A gate with more than CLOCK_GATE_GROUP_MAX sinks is
# cloned, and each copy serves one group of nearby sinks, found by halving
# the sinks along the longer side of their box until each group fits.
proc gate_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [gate_groups [lrange $sorted $half end] $limit]]
}

if {[info exists ::env(CLOCK_GATE_GROUP_MAX)] && $::env(CLOCK_GATE_GROUP_MAX) > 0} {
  # A gate that makes a divided clock keeps one instance, since the SDC
  # defines the clock on its output.
  set keep {}
  if {[info exists ::env(CLOCK_GATE_KEEP)]} {
    set keep $::env(CLOCK_GATE_KEEP)
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups [gate_groups $sinks $::env(CLOCK_GATE_GROUP_MAX)]
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_group$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_group$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $net
        }
        incr clones
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  # Each enable now drives every copy of its gate across the gate's old
  # span, so it is buffered before the tree is built.
  global_connect
  estimate_parasitics -placement
  repair_design -verbose
  detailed_placement
  puts "Clock tree: [llength $gates] clock gates, $clones copies for groups of at most $::env(CLOCK_GATE_GROUP_MAX) sinks"
}
