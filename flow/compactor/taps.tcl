# ============================================================================
# taps.tcl : tap cells of the top's rows
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 2_2_scan

# The halo takes the rows out of the channels between stacked banks, which
# carry only the through bus on M5, and keeps cells clear of the spine pins.
source $::env(TAPCELL_TCL)

set rows [llength [[block] getRows]]
puts "Taps: $rows rows"

save_stage 2_3_taps
