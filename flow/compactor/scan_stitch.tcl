# ============================================================================
# scan_stitch.tcl : the top's own scan chains, stitched by location
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 3_1_global_place

set block  [block]
set chains $::env(SCAN_CHAIN_COUNT)
set first  $::env(SCAN_CHAIN_FIRST)

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The synchronizer stages are plain flops, so only scan twins are taken.
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$ports != $first + $chains} {
  error "$ports scan inputs, but $first bank chains and $chains own chains are set"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set count [llength $flops]
if {$count > $chains * $::env(SCAN_CHAIN_MAX)} {
  error "$count flops exceed $chains chains of $::env(SCAN_CHAIN_MAX)"
}

# Flops behind the lite clock gate get chains of their own, so that no
# shift path crosses between the core and lite branches of the tree, whose
# insertion delays differ by the lite gate's subtree.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return core
    }
    if {[string match $::env(LITE_GATE_PATTERN) [$driver getName]]} {
      return lite
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock of [$inst getName] passes through [$driver getName]"
    }
    set net [$input getNet]
  }
  return core
}

set domains [dict create core {} lite {}]
foreach flop $flops {
  dict lappend domains [clock_domain [lindex $flop 0]] $flop
}
set lite_count [llength [dict get $domains lite]]
set lite_chains [expr {max(1, round(double($lite_count) * $chains / $count))}]
if {$lite_count == 0} {
  error "no flop found behind the lite clock gate ($::env(LITE_GATE_PATTERN))"
}
puts "Scan: [llength [dict get $domains core]] core and $lite_count lite flops, $lite_chains lite chains"

# Each chain takes a vertical slice of its domain's flops, runs north
# through the west half of the slice and returns south through the east
# half. Both ends then lie near the scan ports on the south edge, whose
# func budget of 400 ps a chain ending at the north edge would miss.
set slices {}
foreach {domain share} [list core [expr {$chains - $lite_chains}] lite $lite_chains] {
  set members [lsort -integer -index 1 [dict get $domains $domain]]
  set total [llength $members]
  for {set slice 0} {$slice < $share} {incr slice} {
    set low  [expr {$slice * $total / $share}]
    set high [expr {($slice + 1) * $total / $share - 1}]
    lappend slices [lrange $members $low $high]
  }
}

# Within each half, flops are grouped by the net on their clock pin in
# 20 um bands, so that a chain stays on one clock-gate branch as long as it
# can and shift paths between branches, which need hold buffers once the
# tree is built, are few (the bank's chains, so ordered, took 2,465 hold
# buffers against 5,878). The groups of a band follow each other by their
# mean x, in alternate directions, and each group runs through its flops
# by y.
set band [expr {round(20.0 * [$block getDbUnitsPerMicron])}]

proc branch_order {members band north} {
  set groups [dict create]
  foreach member $members {
    lassign $member inst x_low y_low x_high y_high
    set net [[$inst findITerm CLK] getNet]
    set row [expr {$y_low / $band}]
    dict lappend groups [list $row [expr {$net eq "NULL" ? "" : [$net getName]}]] $member
  }
  set keyed {}
  dict for {key group} $groups {
    set x 0
    foreach member $group {
      set x [expr {$x + ([lindex $member 1] + [lindex $member 3]) / 2}]
    }
    set order [lsort -integer -index 2 $group]
    if {!$north} {
      set order [lreverse $order]
    }
    set row [lindex $key 0]
    set x [expr {$x / [llength $group]}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $order]
  }
  # lsort is a stable merge sort, so the second sort keeps the x order.
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 {*}[expr {$north ? {} : {-decreasing}}] $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered {*}[lmap member [lindex $entry 2] {lindex $member 0}]
  }
  return $ordered
}

proc loop_order {members band} {
  set half  [expr {[llength $members] / 2}]
  return [concat [branch_order [lrange $members 0 [expr {$half - 1}]] $band 1] \
                 [branch_order [lrange $members $half end] $band 0]]
}

proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $term connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Chains 0 to 31 of the block are the banks' own, wired in the RTL.
set buffer [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_bit [expr {$first + $chain}]
  set order [loop_order [lindex $slices $chain] $band]

  # The scan input enters through its own buffer at the port, as every
  # other input does after buffer_ports.
  set port [$block findBTerm "scan_in\[$port_bit\]"]
  set input [$port getNet]
  if {$input eq "NULL"} {
    set input [odb::dbNet_create $block "scan_in_net_$port_bit"]
    $port connect $input
  } elseif {[llength [$input getITerms]]} {
    error "scan_in\[$port_bit\] already drives [llength [$input getITerms]] pins"
  }
  set source [odb::dbNet_create $block "scan_in_buffered_$port_bit"]
  set driver [odb::dbInst_create $block $buffer "scan_in_buffer_$port_bit"]
  [$driver findITerm A] connect $input
  [$driver findITerm Y] connect $source
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # The scan output leaves through its own buffer, since the last flop's QN
  # may also drive logic. The RTL tied the port low until now.
  set port [$block findBTerm "scan_out\[$port_bit\]"]
  set tie [$port getNet]
  $port disconnect
  if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $driver
  } elseif {$tie ne "NULL"} {
    # Synthesis shares one tie cell among constant bits, so the net lives on
    # for its other loads. It loses the port's name, which a written netlist
    # would otherwise join to the port.
    $tie rename "scan_tie_$port_bit"
  }
  set output [odb::dbNet_create $block "scan_out_net_$port_bit"]
  $port connect $output
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$port_bit"]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $output
  $driver setLocation {*}[[lindex $order end] getLocation]
  $driver setPlacementStatus PLACED

  puts "Scan: chain $port_bit has [llength $order] flops"
}

global_connect
check_supplies
check_constrained

save_stage 3_2_scan_stitch
