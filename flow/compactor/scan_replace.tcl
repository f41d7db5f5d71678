# ============================================================================
# scan_replace.tcl : scan twins for the top's own flops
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
# so the D and QN nets carry over unchanged. The reset synchronizers keep
# their plain flops, because they stay out of the chains.
regexp {^(.*_ASAP7_75t_)} $::env(SCAN_FLOP_CELL) -> scan_stem
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match DFF* $cell]} {
    continue
  }
  if {[string match $::env(SYNCHRONIZER_PATTERN) $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $cell -> flavour]} {
    error "$name is a $cell, which has no scan twin"
  }
  set master [$db findMaster ${scan_stem}${flavour}]
  if {$master eq "NULL"} {
    error "no scan flop ${scan_stem}${flavour}"
  }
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

# Synthesis tied SE low on the inferred gates. Scan enable must open every
# gate during shift.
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
  if {$tie ne "NULL" && $tie ne $scan_en && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $driver
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[lsort $plain] ne [lsort $kept] || [llength $kept] != 4} {
  error "plain flops left: [lsort $plain], synchronizer stages: [lsort $kept]"
}
puts "Scan: $swapped flops swapped, $gates clock gates on scan_en, synchronizers kept: [lsort $kept]"

save_stage 2_2_scan
