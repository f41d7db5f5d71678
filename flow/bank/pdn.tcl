# ============================================================================
# pdn.tcl : power grid of the bank, M1 to M6
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 2_3_macros

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the block's supply pins, and the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300

# The SRAMs draw most of the bank's current through their M4 bars, so the
# M5 straps over their columns stand at half the pitch.
set sram_east 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set sram_east [expr {max($sram_east, [microns [[$inst getBBox] xMax]])}]
  }
}
set sram_straps [expr {int(($sram_east - [microns [[[block] getCoreArea] xMin]] - 3.0) / 5.4) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 3.000 \
  -number_of_straps $sram_straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro, met by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_grid

save_stage 2_4_pdn
