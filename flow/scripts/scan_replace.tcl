# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 2_1_floorplan

set block   [block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# SDFH gives QN = !(SE ? SI : D), which equals DFFHQN's QN while SE is low,
# so the D and QN nets carry over unchanged. Each stage of a chain inverts.
# The new cell keeps the old name and Vt flavour, and its SI pin stays open
# until the chains are stitched after global placement.
regexp {^(.*_ASAP7_75t_)} $::env(SCAN_FLOP_CELL) -> scan_stem
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  set master [$db findMaster ${scan_stem}${flavour}]
  if {$master eq "NULL"} {
    error "no scan flop ${scan_stem}${flavour}"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis tied SE low. Scan enable must open every gate during shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set term [$inst findITerm SE]
  set tie [$term getNet]
  $term disconnect
  $term connect $scan_en
  incr gates
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $driver
  }
}

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$remaining} {
  error "$remaining flops have no scan twin"
}
puts "Scan: $swapped flops swapped, $gates clock gates on scan_en"

save_stage 2_2_scan
