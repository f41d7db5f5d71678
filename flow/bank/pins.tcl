# ============================================================================
# pins.tcl : port placement of the bank
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 2_4_pdn

set block [block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Track centres of a layer from make_tracks, in DBU.
proc track_centres {layer_name} {
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {[[[[ord::get_db] getTech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Spans across the track direction that the supply straps of a layer cover,
# widened by the spacing to a pin.
proc strap_spans {layer_name keepout} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans {}
  foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lappend spans [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
        }
      }
    }
  }
  return $spans
}

proc free_tracks {layer_name low high} {
  global units
  set width [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]
  set keepout [expr {$width / 2 + round(0.048 * $units)}]
  set spans [strap_spans $layer_name $keepout]
  set free {}
  foreach centre [track_centres $layer_name] {
    if {$centre < $low || $centre > $high} {
      continue
    }
    set blocked 0
    foreach span $spans {
      if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $centre
    }
  }
  return $free
}

# Even picks of count slots out of a sorted list of free tracks.
proc spread {tracks count} {
  set total [llength $tracks]
  if {$count > $total} {
    error "$count pins do not fit on $total free tracks"
  }
  set picks {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picks [lindex $tracks [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $picks
}

# Ports of a bus or a single port, lowest bit first.
proc ports_named {name} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend found [list -1 $port]
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
      lappend found [list $bit $port]
    }
  }
  if {![llength $found]} {
    error "no port named $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place {name layer x y size_x size_y} {
  global units
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -pin_size [list [expr {double($size_x) / $units}] [expr {double($size_y) / $units}]] \
    -force_to_die_boundary
}

set pin_length [expr {round(0.4 * $units)}]
set corner     [expr {round(3.0 * $units)}]

# ----------------------------------------------------------------------------
# East edge: spine ports in data-flow order, north to south
# ----------------------------------------------------------------------------

# Commands and the bank's own settings come first, then the scatter lanes
# out, the delivery lanes in, the drain and the scan ports. The clock enters
# at the middle of the edge.
set east {}
foreach name {
  control_valid control_opcode control_argument control_busy
  rst_n bank_index
  request_credit request_valid readout_valid request_data
  clk
  deliver_valid deliver_data
  drain_valid drain_buffer drain_address drain_return_valid drain_return_data
  scan_en scan_in scan_out
} {
  lappend east {*}[ports_named $name]
}

# Alternate M4 and M6, so that neighbours on one layer are two slots apart.
set low  [expr {[$die yMin] + $corner}]
set high [expr {[$die yMax] - $corner}]
set m4 [free_tracks M4 $low $high]
set m6 [free_tracks M6 $low $high]
set slot [expr {double($high - $low) / [llength $east]}]
set index 0
foreach name $east {
  set target [expr {$high - ($index + 0.5) * $slot}]
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set tracks [expr {$index % 2 ? $m6 : $m4}]
  set best [lindex $tracks 0]
  foreach centre $tracks {
    if {abs($centre - $target) < abs($best - $target)} {
      set best $centre
    }
  }
  set width [[$tech findLayer $layer] getWidth]
  place $name $layer [expr {[$die xMax] - $pin_length / 2}] $best $pin_length $width
  incr index
}

# ----------------------------------------------------------------------------
# North and south edges: through bus on M5
# ----------------------------------------------------------------------------

# Bit i leaves on the south edge directly below where it enters on the north
# edge, so banks stack with straight M5 wires. The bus spans the logic east
# of the inner SRAM column.
set sram_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  }
}
set m5 [free_tracks M5 [expr {$sram_east + $corner}] [expr {[$die xMax] - $corner}]]
set through_in  [ports_named through_in]
set through_out [ports_named through_out]
set m5_width    [[$tech findLayer M5] getWidth]
foreach x [spread $m5 [llength $through_in]] input $through_in output $through_out {
  place $input  M5 $x [expr {[$die yMax] - $pin_length / 2}] $m5_width $pin_length
  place $output M5 $x [expr {[$die yMin] + $pin_length / 2}] $m5_width $pin_length
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "unplaced ports: $unplaced"
}

save_stage 2_5_pins
