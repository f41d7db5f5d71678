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
# after a round between a signal net and a supply via that the grid ECO
# added costs that via: a net of run top ECO 04 kept an M3 spacing and
# end-of-line violation against one pad of a new M2 to M5 via stack for
# twelve iterations in two rounds. The via is removed; the rail keeps the
# stacks of its other straps, and the strap those of its other rails.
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

proc drop_supply_vias {block report} {
  set units [$block getDbUnitsPerMicron]
  set dropped 0
  foreach violation [violations_of $report] {
    lassign $violation srcs x0 y0 x1 y1 layer
    foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial]} {
        continue
      }
      set a0 [expr {round($x0 * $units)}]
      set b0 [expr {round($y0 * $units)}]
      set a1 [expr {round($x1 * $units)}]
      set b1 [expr {round($y1 * $units)}]
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia]} {
            continue
          }
          lassign [$box getViaXY] x y
          if {abs($x - $a0) > $units || abs($y - $b0) > $units} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach part [$via getBoxes] {
            if {[[$part getTechLayer] getName] eq $layer &&
                $x + [$part xMin] <= $a1 && $a0 <= $x + [$part xMax] &&
                $y + [$part yMin] <= $b1 && $b0 <= $y + [$part yMax]} {
              puts [format "ECO: supply via %s of %s at %.3f, %.3f removed for a violation on %s" \
                [$via getName] $name [expr {double($x) / $units}] [expr {double($y) / $units}] $layer]
              odb::dbSBox_destroy $box
              incr dropped
              break
            }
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
    if {$drop_vias} {
      puts "ECO: [drop_supply_vias $block $report] supply vias removed"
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
    puts "ECO: [dict size $nets] nets in violations routed again"
  }
}
