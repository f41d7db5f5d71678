# ============================================================================
# write_abstract.tcl : LEF abstract of a routed database
# ============================================================================

set database $::env(ABSTRACT_DATABASE)
if {![file exists $database]} {
  error "write_abstract.tcl: $database is missing"
}
read_db $database
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
