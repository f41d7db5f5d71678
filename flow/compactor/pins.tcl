# ============================================================================
# pins.tcl : port placement of the top
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 2_4_pdn

set block [block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set m5    [$tech findLayer M5]

set pin_length [dbu 0.4]
set m5_width   [$m5 getWidth]
set north_y    [expr {[$die yMax] - $pin_length / 2}]
set south_y    [expr {[$die yMin] + $pin_length / 2}]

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

proc place {name x y} {
  global m5_width pin_length
  place_pin -pin_name $name -layer M5 \
    -location [list [microns $x] [microns $y]] \
    -pin_size [list [microns $m5_width] [microns $pin_length]] \
    -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Through bus
# ----------------------------------------------------------------------------

# Each block pin stands directly above or below the bank pin that it feeds,
# so the bus runs straight down each column on M5.
set columns {
  bank_0 through_in  0   north
  bank_4 through_in  272 north
  bank_3 through_out 0   south
  bank_7 through_out 272 south
}
foreach {bank bus first edge} $columns {
  set inst [$block findInst $bank]
  for {set bit 0} {$bit < 272} {incr bit} {
    set box [[$inst findITerm "$bus\[$bit\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    place "$bus\[[expr {$first + $bit}]\]" $x [expr {$edge eq "north" ? $north_y : $south_y}]
  }
}

# ----------------------------------------------------------------------------
# Spine ports
# ----------------------------------------------------------------------------

# Free M5 tracks over the spine, clear of the supply straps by one pitch.
set low  [$die xMin]
set high [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bank"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set low [expr {max($low, [$box xMax])}]
    } else {
      set high [expr {min($high, [$box xMin])}]
    }
  }
}
set keepout [expr {$m5_width / 2 + [$m5 getPitch]}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5} {
        lappend straps [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
      }
    }
  }
}
set free {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  if {$x < $low + [dbu 1.0] || $x > $high - [dbu 1.0]} {
    continue
  }
  set blocked 0
  foreach span $straps {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free $x
  }
}

# Even picks of count slots out of the free tracks.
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

# North: the fill link, over the fill distributor.
set north {}
foreach name {fill_valid fill_ready fill_keep fill_last fill_data} {
  lappend north {*}[ports_named $name]
}
foreach name $north x [spread $free [llength $north]] {
  place $name $x $north_y
}

# South: scan and resets, the register slave, the clock, the AXI4 master,
# west to east.
set south {}
foreach name {
  scan_en scan_in rst_n rst_lite_n clk_lite_en
  lite_awvalid lite_awready lite_awaddr lite_wvalid lite_wready lite_wdata lite_wstrb
  lite_bvalid lite_bready lite_bresp lite_arvalid lite_arready lite_araddr
  lite_rvalid lite_rready lite_rdata lite_rresp lite_irq
  clk
  axi_awvalid axi_awready axi_awaddr axi_awlen axi_wvalid axi_wready axi_wdata
  axi_wstrb axi_wlast axi_bvalid axi_bready axi_bresp
  scan_out
} {
  lappend south {*}[ports_named $name]
}
foreach name $south x [spread $free [llength $south]] {
  place $name $x $south_y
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
puts "Pins: [llength $north] north and [llength $south] south on [llength $free] free spine tracks"

save_stage 2_5_pins
