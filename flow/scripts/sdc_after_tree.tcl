# ============================================================================
# sdc_after_tree.tcl : constraints read again on a database with a tree
# ============================================================================

# The port budgets of the written SDC were fixed at the tree's arrival when
# it was written; the project's SDC measures them on this database again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis; these are the extraction rules' values.
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  if {[[[ord::get_db] getTech] findLayer $layer] ne "NULL"} {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
