# ============================================================================
# pdn_eco.tcl : the top's power grid built again on the routed database
# ============================================================================

# The grid of pdn_grid.tcl changed after the top was routed: M8 and M9
# straps every 5.4 um in place of 21.6 um (run top ECO 03), and M5 straps
# that reach the spine's east edge (run top ECO 04). The supply wires are
# removed and the grid is built again. M8 and M9 carry no signal (the top
# routes on M2 to M7). Supply shapes on M1 to M7 that the old grid lacked
# can meet routed wires: every signal net with a wire or via within the
# layer's spacing of a new supply shape loses its wire, and the routing
# stage (flow/scripts/route_open.tcl) routes it again along its guides.
# On a database whose grid is already the current one, the stage builds
# the same grid again and frees no net.
source $::env(BANK_SCRIPTS)/stage.tcl
read_libraries
read_db $::env(PDN_ECO_INPUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Every supply shape as {layer xMin yMin xMax yMax}, vias as their layer
# boxes.
proc supply_shapes {block} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach part [$via getBoxes] {
            lappend shapes [list [[$part getTechLayer] getName] \
              [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        } else {
          lappend shapes [list [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

set old_shapes [dict create]
set old_rows [dict create]
set old_columns [dict create]
foreach shape [supply_shapes $block] {
  dict set old_shapes $shape 1
  lassign $shape layer x0 y0 x1 y1
  dict lappend old_rows "$layer $y0 $y1" [list $x0 $x1]
  dict lappend old_columns "$layer $x0 $x1" [list $y0 $y1]
}
puts "PDN ECO: [dict size $old_shapes] supply shapes before"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "pdn_eco.tcl: no net $name"
  }
  set wires [$net getSWires]
  puts "PDN ECO: $name has [llength $wires] special wires; removed"
  foreach wire $wires {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

source [file join [file dirname [info script]] pdn_grid.tcl]
check_grid

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set counts {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict incr counts [[$box getTechLayer] getName]
    }
  }
  puts "PDN ECO: $name shapes by layer: $counts"
}

# ----------------------------------------------------------------------------
# New supply shapes among the signal layers
# ----------------------------------------------------------------------------

# The signal layers are the routing layers from M1 to M7 and the cuts
# between them.
set signal_layers {}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "pdn_eco.tcl: no layer $name"
  }
  # A shape conflicts with a signal within the layer's spacing; a layer
  # without a spacing value gets 0.05 um.
  set spacing [$layer getSpacing]
  if {$spacing <= 0} {
    set spacing [expr {int(0.05 * $units)}]
  }
  dict set signal_layers $name $spacing
}

# The parts of a shape that no old shape of its layer with the same y
# extent (or the same x extent) covers: pdngen ends a strap at its last
# via, so a strap that gains a via further out is a longer shape, of which
# only the extension is new.
proc uncovered {lo hi covers} {
  set parts [list [list $lo $hi]]
  foreach cover $covers {
    lassign $cover a b
    set next {}
    foreach part $parts {
      lassign $part p q
      if {$b <= $p || $a >= $q} {
        lappend next $part
        continue
      }
      if {$a > $p} {
        lappend next [list $p $a]
      }
      if {$b < $q} {
        lappend next [list $b $q]
      }
    }
    set parts $next
  }
  return $parts
}

proc new_parts {shape} {
  lassign $shape layer x0 y0 x1 y1
  if {[dict exists $::old_rows "$layer $y0 $y1"]} {
    set parts {}
    foreach part [uncovered $x0 $x1 [dict get $::old_rows "$layer $y0 $y1"]] {
      lappend parts [list $layer [lindex $part 0] $y0 [lindex $part 1] $y1]
    }
    return $parts
  }
  if {[dict exists $::old_columns "$layer $x0 $x1"]} {
    set parts {}
    foreach part [uncovered $y0 $y1 [dict get $::old_columns "$layer $x0 $x1"]] {
      lappend parts [list $layer $x0 [lindex $part 0] $x1 [lindex $part 1]]
    }
    return $parts
  }
  return [list $shape]
}

# New shapes, bloated by their layer's spacing, indexed by layer and by
# bins of 1 um in y; their x extents, merged, give a quick test.
set bin $units
set index [dict create]
set spans {}
set new_count 0
foreach whole [supply_shapes $block] {
  if {[dict exists $old_shapes $whole] ||
      ![dict exists $signal_layers [lindex $whole 0]]} {
    continue
  }
  foreach shape [new_parts $whole] {
    lassign $shape layer x0 y0 x1 y1
    incr new_count
    set s [dict get $signal_layers $layer]
    set box [list [expr {$x0 - $s}] [expr {$y0 - $s}] [expr {$x1 + $s}] [expr {$y1 + $s}]]
    for {set b [expr {[lindex $box 1] / $bin}]} {$b <= [lindex $box 3] / $bin} {incr b} {
      dict lappend index $layer,$b $box
    }
    lappend spans [list [lindex $box 0] [lindex $box 2]]
  }
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span a b
  if {[llength $merged] && $a <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
  } else {
    lappend merged [list $a $b]
  }
}
puts "PDN ECO: $new_count new supply shapes on M1 to M7, in [llength $merged] x spans"
foreach span $merged {
  puts [format "PDN ECO: new shapes from x %.3f to %.3f um" \
    [expr {double([lindex $span 0]) / $units}] [expr {double([lindex $span 1]) / $units}]]
}

proc in_spans {x0 x1} {
  foreach span $::merged {
    if {$x1 >= [lindex $span 0] && $x0 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc meets_new_shape {layer x0 y0 x1 y1} {
  if {![in_spans $x0 $x1]} {
    return 0
  }
  for {set b [expr {$y0 / $::bin}]} {$b <= $y1 / $::bin} {incr b} {
    if {![dict exists $::index $layer,$b]} {
      continue
    }
    foreach box [dict get $::index $layer,$b] {
      lassign $box a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Signal nets that meet a new supply shape
# ----------------------------------------------------------------------------

set freed {}
if {$new_count} {
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    $itr begin [$net getWire]
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach part [$via getBoxes] {
            if {[meets_new_shape [[$part getTechLayer] getName] \
                  [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                  [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]} {
              set hit 1
              break
            }
          }
        } elseif {[meets_new_shape [[$shape getTechLayer] getName] \
                     [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set hit 1
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend freed $net
    }
  }
}
puts "PDN ECO: [llength $freed] signal nets meet a new supply shape"
# Their wires are destroyed here and the database is written with them
# open; the routing stage (flow/scripts/route_open.tcl) routes them in a
# session of its own, since the shape tables above take gigabytes that
# the router needs (44.6 GB of 47 GB in one session on run top ECO 04).
foreach net $freed {
  odb::dbWire_destroy [$net getWire]
}
write_db $::env(PDN_ECO_OUTPUT)
