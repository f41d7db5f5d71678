# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 3_1_global_place

set block  [block]
set units  [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAIN_COUNT)

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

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

# Flops are grouped by the net on their clock pin, so that a chain stays
# on one clock-gate branch as long as it can, and shift paths between
# branches (which need hold buffers after the tree) are few. Groups follow
# each other in 10 um bands of their centres, alternating direction, and
# each group runs through its flops in 5 um strips.
set strip [expr {round(5.0 * $units)}]
set band  [expr {round(10.0 * $units)}]

proc strip_order {members strip} {
  set keyed {}
  foreach member $members {
    lassign $member inst x_low y_low x_high y_high
    set row [expr {$y_low / $strip}]
    set x [expr {($x_low + $x_high) / 2}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  # lsort is a stable merge sort, so the second sort keeps the x order.
  set ordered [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
}

set groups [dict create]
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm CLK] getNet]
  dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
}
set keyed {}
dict for {name members} $groups {
  set x 0
  set y 0
  foreach member $members {
    lassign $member inst x_low y_low x_high y_high
    set x [expr {$x + ($x_low + $x_high) / 2}]
    set y [expr {$y + ($y_low + $y_high) / 2}]
  }
  set x [expr {$x / [llength $members]}]
  set row [expr {$y / [llength $members] / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
}
set keyed [lsort -integer -index 1 $keyed]
set ordered {}
foreach entry [lsort -integer -index 0 $keyed] {
  lappend ordered {*}[strip_order [lindex $entry 2] $strip]
}
puts "Scan: [dict size $groups] clock branches"

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $term connect $net
  }
  return $net
}

set buffer [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set order [lrange $ordered $first $last]

  # A chain never ends on a synchronizer's first stage.
  if {[string match $::env(SYNCHRONIZER_PATTERN) [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  # The scan input enters through its own buffer at the port, as every
  # other input does after buffer_ports.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set input [$port getNet]
  set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $source
  }
  set driver [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$driver findITerm A] connect $input
  [$driver findITerm Y] connect $source
  set box [[lindex [$port getBPins] 0] getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # The scan output leaves through its own buffer, since the last flop's QN
  # may also drive logic.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $driver
  }
  set output [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $output
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $output
  $driver setLocation {*}[[lindex $order end] getLocation]
  $driver setPlacementStatus PLACED

  puts "Scan: chain $chain has [llength $order] flops"
}

global_connect
check_supplies
check_constrained

save_stage 3_2_scan_stitch
