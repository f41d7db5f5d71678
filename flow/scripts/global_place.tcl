# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 2_5_pins

source $::env(FASTROUTE_TCL)
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

global_connect
check_supplies
save_stage 3_1_global_place
