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

# Each chain takes an equal share of the flops in a horizontal band of the
# spine and runs through it in 5 um strips, alternating direction.
set strip [dbu 5.0]
set flops [lsort -integer -index 2 $flops]

proc strip_order {members strip} {
  set keyed {}
  foreach member $members {
    lassign $member inst x_low y_low x_high y_high
    set band [expr {$y_low / $strip}]
    set x [expr {($x_low + $x_high) / 2}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  # lsort is a stable merge sort, so the second sort keeps the x order.
  set ordered [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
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
  set low  [expr {$chain * $count / $chains}]
  set high [expr {($chain + 1) * $count / $chains - 1}]
  set order [strip_order [lrange $flops $low $high] $strip]

  set source [[$block findBTerm "scan_in\[$port_bit\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_net_$port_bit"]
    [$block findBTerm "scan_in\[$port_bit\]"] connect $source
  }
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
