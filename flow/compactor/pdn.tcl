# ============================================================================
# pdn.tcl : power grid of the top, M1 to M9
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 2_3_taps

source [file join [file dirname [info script]] pdn_grid.tcl]
check_grid

save_stage 2_4_pdn
