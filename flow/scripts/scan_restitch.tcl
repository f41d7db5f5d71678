# ============================================================================
# scan_restitch.tcl : scan chains ordered again on the built clock tree
# ============================================================================

# Sourced by cts_post.tcl when SCAN_RESTITCH is 1, with the tree built, the
# clocks propagated and placement parasitics estimated.
#
# At placement the stitch can group flops only by the nets on their clock
# pins, and every ungated flop is then on one net. The tree builder splits
# those into leaves whose arrivals differ from each other and from the
# gated branches by up to about 300 ps, so that on tree 12 of the top 3,634
# of the 6,532 failing hold endpoints before repair were scan inputs.
#
# Each chain keeps its flops and its two halves, and runs through bands of
# SCAN_RESTITCH_BAND um. Within a band the flops are grouped by the leaf
# net on their clock pin, and the groups follow each other from the latest
# arrival to the earliest, so that a shift path inside a band is captured
# no later than it is launched. Only the step from one band to the next can
# capture later than it launches.

set ::restitch_block [[[ord::get_db] getChip] getBlock]

proc restitch_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB*x* $master]}]
}

# The next SI pin reached from a net, directly or through repair buffers,
# or the scan output buffer's input. The buffers passed are appended to the
# named list.
proc restitch_next {net end_buffer passed_name} {
  upvar $passed_name passed
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $iterm
    } elseif {$inst eq $end_buffer && $pin eq "A"} {
      lappend found $iterm
    } elseif {[restitch_is_buffer $inst]} {
      # A repair buffer may carry the scan net along with functional loads:
      # it is followed only if an SI pin lies behind it.
      set behind [restitch_next [[$inst findITerm Y] getNet] $end_buffer passed]
      if {[llength $behind]} {
        lappend passed $inst
        lappend found {*}$behind
      }
    }
  }
  return $found
}

# The key by which a leaf is ordered: its arrival at the slow corner, at
# the fast one, or their sum (SCAN_RESTITCH_KEY).
proc restitch_arrival {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  foreach value [list $slow $fast] {
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "scan_restitch.tcl: no arrival at [$inst getName]/CLK"
    }
  }
  switch $::env(SCAN_RESTITCH_KEY) {
    slow    { return $slow }
    fast    { return $fast }
    both    { return [expr {$slow + $fast}] }
    default { error "scan_restitch.tcl: unknown SCAN_RESTITCH_KEY $::env(SCAN_RESTITCH_KEY)" }
  }
}

# Manhattan length of a chain's links, from each flop to the next.
proc restitch_length {insts} {
  set total 0
  set previous ""
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      set total [expr {$total + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $total
}

# Members of one half in band order, groups by falling arrival.
proc restitch_half {members band north} {
  set groups [dict create]
  foreach inst $members {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [list $row [$net getName]] $inst
  }
  set keyed {}
  dict for {key group} $groups {
    set total 0.0
    foreach inst $group {
      set total [expr {$total + [restitch_arrival $inst]}]
    }
    set by_y {}
    foreach inst $group {
      lappend by_y [list $inst [[$inst getBBox] yMin]]
    }
    set by_y [lsort -integer -index 1 $by_y]
    if {!$north} {
      set by_y [lreverse $by_y]
    }
    lappend keyed [list [lindex $key 0] [expr {$total / [llength $group]}] \
                     [lmap entry $by_y {lindex $entry 0}]]
  }
  set keyed [lsort -real -decreasing -index 1 $keyed]
  set keyed [lsort -integer -index 0 {*}[expr {$north ? {} : {-decreasing}}] $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

proc restitch_chains {first count} {
  set block $::restitch_block
  set band [expr {round($::env(SCAN_RESTITCH_BAND) * [$block getDbUnitsPerMicron])}]
  set moved 0
  set length_before 0
  set length_after 0
  set removed_buffers 0
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set in_buffer  [$block findInst "scan_in_buffer_$chain"]
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
      error "scan_restitch.tcl: chain $chain has no port buffers"
    }

    # Walk the chain as stitched.
    set members {}
    set passed {}
    set net [[$in_buffer findITerm Y] getNet]
    while 1 {
      set next [restitch_next $net $out_buffer passed]
      if {[llength $next] != 1} {
        error "scan_restitch.tcl: chain $chain forks or ends at [$net getName] ([llength $next] scan loads)"
      }
      set iterm [lindex $next 0]
      set inst [$iterm getInst]
      if {$inst eq $out_buffer} {
        break
      }
      lappend members $inst
      if {[llength $members] > 100000} {
        error "scan_restitch.tcl: chain $chain loops"
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan_restitch.tcl: [$inst getName] has no QN net"
      }
    }

    # The two halves stay as stitched: north through the first, south
    # through the second.
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [restitch_half [lrange $members 0 [expr {$half - 1}]] $band 1] \
      [restitch_half [lrange $members $half end] $band 0]]
    if {[lsort $order] ne [lsort $members]} {
      error "scan_restitch.tcl: chain $chain changed its members"
    }

    # Disconnect every SI of the chain and the output buffer, and remove the
    # repair buffers that now drive nothing.
    foreach inst $members {
      [$inst findITerm SI] disconnect
    }
    [$out_buffer findITerm A] disconnect
    foreach inst [lreverse $passed] {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
        set in [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed_buffers
        if {$in ne "NULL" && ![llength [$in getITerms]] && ![llength [$in getBTerms]]} {
          odb::dbNet_destroy $in
        }
      }
    }

    # Stitch in the new order.
    set source [[$in_buffer findITerm Y] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
    }
    [$out_buffer findITerm A] connect $source
    set changed 0
    foreach a $order b $members {
      if {$a ne $b} {
        incr changed
      }
    }
    incr moved $changed
    incr length_before [restitch_length $members]
    incr length_after  [restitch_length $order]
    puts "Scan restitch: chain $chain, [llength $order] flops, $changed in a new place"
  }
  puts "Scan restitch: $moved flops in a new place, $removed_buffers repair buffers removed"
  puts [format "Scan restitch: chain links %.0f um before, %.0f um after" \
    [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
}
