# ============================================================================
# bank_views.tcl : abstract and timing view of the placed bank
# ============================================================================

# One corner per session, because with several loaded every view takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views  $::env(COMPACTOR_VIEWS)
file mkdir $views

switch $corner {
  slow    { set libraries $::env(WC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  fast    { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "bank_views.tcl: unknown corner $corner" }
}
lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

suppress_message STA 1111
suppress_message STA 1212
puts "Views: reading libraries [clock format [clock seconds]]"
foreach library $libraries {
  read_liberty $library
}
read_db $::env(BANK_DATABASE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts the input driver into every arc, which would
# hide about 25 ps of hold at the top, so the bank's SDC is read without
# its set_driving_cell.
set source [open $::env(BANK_SDC)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength [split $text "\n"]] - 1} {
  error "bank_views.tcl: expected exactly one set_driving_cell in $::env(BANK_SDC)"
}
set copy $views/bank_views_$corner.sdc
set sink [open $copy w]
puts $sink [join $kept "\n"]
close $sink

# A routed bank has its tree, so the port budgets count from its registers'
# mean arrival and its own extracted parasitics are read.
set spef [file rootname $::env(BANK_DATABASE)].spef
set routed [file exists $spef]
if {$routed || [grt::have_routes]} {
  set ::clock_tree_built 1
}
read_sdc $copy

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Before the bank is routed, a globally routed database gives its tree's
# latency within a few ps, so that the top's tree can start early.
source $::env(SET_RC_TCL)
if {$routed} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} elseif {[grt::have_routes]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bank_$corner -cell_name bank $views/bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bank.lef
}
puts "Views: bank_$corner.lib from $::env(BANK_DATABASE) (routed $routed)"
