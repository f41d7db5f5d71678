# ============================================================================
# cts_pre.tcl : before the clock tree (PRE_CTS_TCL)
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks them well
# before the registers around them. Their clock pins leave the clock net
# here and join the register tree in cts_post.tcl. Hard blocks whose clock
# pins are named in MACRO_TREE_KEEP stay on the net (the top's banks, whose
# insertion delay the tree builder balances from their views).
set ::macro_clock_pins {}
set keep {}
if {[info exists ::env(MACRO_TREE_KEEP)]} {
  set keep $::env(MACRO_TREE_KEEP)
}
set block [[[ord::get_db] getChip] getBlock]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $keep} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"

# The platform estimates clock wires at the lower layers' resistance; the
# tree is routed on M5 and above.
set_wire_rc -clock -layer M5
