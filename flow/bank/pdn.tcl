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
# M5 straps stand at half the M6 pitch over the whole core. Over the SRAM
# columns the SRAMs draw through their M4 bars; over the logic the rows are
# fed only where an M5 strap lands on the M1 and M2 rails, and at 5.4 um the
# rails' own resistance gave the drop of run bank route 04 (0.422% at the
# clock leaf buffers and through-stage registers in the north row).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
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
