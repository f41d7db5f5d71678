# ============================================================================
# eco_route.tcl : detailed routing of the nets that an ECO freed
# ============================================================================

# Sourced by the timing ECO (eco.tcl) and by the top's grid ECO
# (compactor/pdn_eco.tcl). Nets without wires are routed along their
# global-route guides, which the database keeps; the wires of all other
# nets stay.

# The router can stop on a pin of an untouched net that lost its access
# point next to a new cell (DRT-1231). That net's wire is destroyed too,
# and the route is run again.
proc route_once {block report iterations} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    if {$iterations > 0} {
      set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
    } else {
      set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    }
    set log [utl::teeStringEnd]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      if {![llength $counts]} {
        error "ECO: no violation count in the detailed route's log"
      }
      return [lindex $counts end]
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
}

# The router keeps the wires of the nets that it was not given, so a
# violation between a new wire and an old one can stay: on run top route
# 03 the ECO's route stopped at 1,027 (M2 and M3 shorts and spacing) for
# 20 iterations. Each round therefore runs ECO_DRT_ITERATIONS iterations;
# if violations remain, every net that the router's report names in one
# loses its wire, and the next round routes them together, up to
# ECO_DRT_ROUNDS rounds. The last round runs to the router's own end.
# Where drop_vias is 1 (the grid ECO's routing), a violation that remains
# after a round between a signal net and the supply costs the supply's via
# stack at that spot: a net of run top ECO 04 kept an M3 spacing and
# end-of-line violation against the M3 pad of a new M2 to M5 stack for
# twelve iterations in two rounds, and in run top ECO 05 removing only
# the via that touched the violation left the pad, which the violation
# named. Every via of the named supply net whose origin lies within
# 0.3 um of the violation, and every shape of it there under 1 um on both
# sides (the stack's pads), on M2 to M4 and their cuts, is removed; rails
# and straps stay, the rail keeps the stacks of its other straps, and the
# strap those of its other rails (0.54 um away for the same net).
# The router keeps the supply shapes that it read first for the rest of
# the session (the violation stood at the same place, against the removed
# pad, for another round of 21 minutes in run top ECO 04), so once a
# supply shape has been removed the proc returns "again" with the named
# nets' wires destroyed: the caller writes the database, and the next
# session routes them.
proc violations_of {report} {
  set source [open $report]
  set text [read $source]
  close $source
  set found {}
  foreach {match srcs x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend found [list $srcs $x0 $y0 $x1 $y1 $layer]
  }
  return $found
}

proc drop_supply_stacks {block report} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round(0.3 * $units)}]
  set small $units
  set stack_layers {M2 V2 M3 V3 M4 V4}
  set dropped 0
  foreach violation [violations_of $report] {
    lassign $violation srcs x0 y0 x1 y1 layer
    set cx [expr {round(($x0 + $x1) / 2.0 * $units)}]
    set cy [expr {round(($y0 + $y1) / 2.0 * $units)}]
    foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial]} {
        continue
      }
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia]} {
            lassign [$box getViaXY] x y
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set near [expr {abs($x - $cx) <= $reach && abs($y - $cy) <= $reach}]
            set in_stack 1
            foreach part [$via getBoxes] {
              set l [[$part getTechLayer] getName]
              if {$l ni $stack_layers && $l ne "M5"} {
                set in_stack 0
              }
            }
            set what "via [$via getName]"
          } else {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set near [expr {abs($x - $cx) <= $reach && abs($y - $cy) <= $reach &&
                            [$box getDX] < $small && [$box getDY] < $small}]
            set in_stack [expr {[[$box getTechLayer] getName] in $stack_layers}]
            set what "pad on [[$box getTechLayer] getName]"
          }
          if {$near && $in_stack} {
            puts [format "ECO: supply %s of %s at %.3f, %.3f removed for a violation on %s" \
              $what $name [expr {double($x) / $units}] [expr {double($y) / $units}] $layer]
            odb::dbSBox_destroy $box
            incr dropped
          }
        }
      }
    }
  }
  return $dropped
}

proc route_in_rounds {block report rounds iterations {drop_vias 0}} {
  for {set round 1} {1} {incr round} {
    set violations [route_once $block $report [expr {$round < $rounds ? $iterations : 0}]]
    puts "ECO: detailed route round $round ended with $violations violations"
    if {$violations == 0} {
      break
    }
    if {$round >= $rounds} {
      error "ECO: detailed route ended with $violations violations"
    }
    set dropped 0
    if {$drop_vias} {
      set dropped [drop_supply_stacks $block $report]
      puts "ECO: $dropped supply shapes removed"
    }
    set source [open $report]
    set text [read $source]
    close $source
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "ECO: the router's report names net $name, which the database lacks"
        continue
      }
      if {![$net isSpecial]} {
        dict set nets $name $net
      }
    }
    if {![dict size $nets]} {
      error "ECO: $violations violations, but the report names no signal net"
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {$dropped} {
      puts "ECO: [dict size $nets] nets in violations left for the next session"
      return again
    }
    puts "ECO: [dict size $nets] nets in violations routed again"
  }
  return done
}
