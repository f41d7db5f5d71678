# ============================================================================
# scan_tails.tcl : far bank chains end on a flop of the top near the ports
# ============================================================================
#
# A bank chain runs from its scan input on the south edge through one bank
# and back to its scan output on the south edge. From a bank in the north
# half, the output leaves the bank 471 ps (clock early tap) plus 538 ps
# (the bank's clock-to-output arc) after the edge and must then cross about
# 400 um of the top within the 400 ps that the port budget of the func mode
# keeps outside: tree 17 missed setup on these outputs by 116.9 ps before
# repair and by 49.1 ps after it, and a buffer at the bank pin gained 2 ps.
#
# Each bank chain whose bank lies more than SCAN_TAIL_REACH um from the
# south edge therefore ends on the last flop of one of the top's own core
# chains, which end near the scan ports (flow/compactor/scan_stitch.tcl):
# that flop captures the bank's output in a full cycle and drives the bank
# chain's port, and the own chain ends one flop earlier on the flop that
# fed it. Only connections change; no cell is added or moved.
#
# end_far_bank_chains returns the nets whose connections changed.

proc scan_tail_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The element that a scan output port's chain ends on, through buffers:
# a list of kind (bank or flop), that element's output iterm, and the
# buffer that drives the port.
proc scan_tail_of_port {bterm} {
  set net [$bterm getNet]
  set iterm [scan_tail_driver $net]
  if {$iterm eq "NULL"} {
    error "scan_tails: [$bterm getName] has no driver"
  }
  set port_buffer [$iterm getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_tails: [$bterm getName] is driven by [$port_buffer getName], not a port buffer"
  }
  for {set hops 0} {$hops < 50} {incr hops} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list bank $iterm $port_buffer]
    }
    if {[string match SDFH* [$master getName]]} {
      return [list flop $iterm $port_buffer]
    }
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      error "scan_tails: [$bterm getName] passes through [$inst getName] ([$master getName])"
    }
    set iterm [scan_tail_driver [[$inst findITerm A] getNet]]
    if {$iterm eq "NULL"} {
      error "scan_tails: [$bterm getName] has an undriven buffer [$inst getName]"
    }
  }
  error "scan_tails: [$bterm getName] passes more than 50 buffers"
}

# True where a flop's clock comes through the lite clock gate.
proc scan_tail_is_lite {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 100 && $net ne "NULL"} {incr hops} {
    set driver [scan_tail_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match $::env(LITE_GATE_PATTERN) [$inst getName]]} {
      return 1
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "scan_tails: clock of a flop passes through [$inst getName]"
    }
    set net [$input getNet]
  }
  return 0
}

proc scan_tail_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc end_far_bank_chains {block reach_um} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set south [[$block getDieArea] yMin]

  set far {}
  set tails {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*} [$bterm getName]]} {
      continue
    }
    lassign [scan_tail_of_port $bterm] kind iterm port_buffer
    set inst [$iterm getInst]
    if {$kind eq "bank"} {
      if {[[$inst getBBox] yMin] - $south > $reach} {
        lappend far [list $bterm $iterm $port_buffer]
      }
    } elseif {![scan_tail_is_lite $inst]} {
      lappend tails [list $bterm $inst $port_buffer]
    }
  }
  if {[llength $far] > [llength $tails]} {
    error "scan_tails: [llength $far] far bank chains but [llength $tails] own core chains"
  }

  set changed {}
  foreach chain [lsort -dictionary -index 0 [lmap c $far {list [[lindex $c 0] getName] {*}[lrange $c 1 end]}]] {
    lassign $chain name bank_pin bank_port_buffer
    lassign [scan_tail_centre $bank_port_buffer] x y
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $tails]} {incr i} {
      lassign [scan_tail_centre [lindex $tails $i 1]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $tails $best] own_port flop own_port_buffer
    set tails [lreplace $tails $best $best]

    # bank chain -> flop's scan input; flop's output -> bank chain's port
    # buffer; the net that fed the flop's scan input -> own chain's port
    # buffer.
    set scan_input [$flop findITerm SI]
    set fed [$scan_input getNet]
    set bank_net [[$bank_port_buffer findITerm A] getNet]
    set flop_net [[$flop findITerm QN] getNet]
    if {$fed eq "NULL" || $bank_net eq "NULL" || $flop_net eq "NULL"} {
      error "scan_tails: $name or [$own_port getName] is not connected"
    }
    set bank_buffer_input [$bank_port_buffer findITerm A]
    set own_buffer_input  [$own_port_buffer findITerm A]
    $scan_input disconnect
    $scan_input connect $bank_net
    $bank_buffer_input disconnect
    $bank_buffer_input connect $flop_net
    $own_buffer_input disconnect
    $own_buffer_input connect $fed
    lappend changed $fed $bank_net $flop_net
    puts [format "Scan tail: %s ends on %s of %s (%.1f um from its port buffer); %s ends one flop earlier" \
      $name [$flop getName] [$own_port getName] [expr {double($best_distance) / $dbu}] [$own_port getName]]
  }
  puts "Scan tails: [llength $far] bank chains end on a flop of the top"
  return [lsort -unique $changed]
}
