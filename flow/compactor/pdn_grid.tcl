# ============================================================================
# pdn_grid.tcl : supply nets and power grid of the top, M1 to M9
# ============================================================================

# Sourced by the floorplan's grid stage (pdn.tcl) and by the grid ECO on
# the routed database (pdn_eco.tcl), so that both build the same grid.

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

# M1 to M6 follow the bank's own grid. M7 carries the supply from the spine
# and from the banks' M6 straps up to the M8 and M9 mesh, whose M9 straps
# are the block's supply pins.
#
# M5 straps stand in the spine at the bank's pitch. Over the columns they
# stand at twice that pitch, and the grid cuts them at each bank, so they
# remain only in the edge bands, where they feed the rows of port buffers
# and leave most M5 tracks to the through bus.
set core       [[block] getCoreArea]
set spine_low  $::env(CORE_MARGIN)
set spine_high [microns [$core xMax]]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [microns [$box xMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [microns [$box xMin]])}]
  }
}
# The spine's M5 straps start 1 um inside its west edge and run at the
# pitch across it. Their count is rounded down, so on the routed top the
# last pair stands at 147.4 um, 11 um short of the east edge at 158.5 um:
# the rows there are fed along their M1 and M2 rails alone, and every point
# of the top over 1.6% of drop, on both nets, lies in that strip (run top
# ECO 03: VDD 2.94% at a clock leaf buffer 6.8 um east of the last strap).
# Where SPINE_M5_EAST_EDGE is 1, the count is rounded up and one more pair
# stands 1.2 um inside the east edge. It is 0 for the routed top: built
# by the grid ECO there (run top ECO 04), the new straps met 2,569 routed
# nets, whose routing did not converge in the session.
set m5_pitch  5.4
set m5_offset [expr {$spine_low + 1.0 - [microns [$core xMin]]}]
set m5_east_edge [expr {[info exists ::env(SPINE_M5_EAST_EDGE)] && $::env(SPINE_M5_EAST_EDGE)}]
set m5_straps [expr {int(($spine_high - $spine_low - 2.0) / $m5_pitch) + $m5_east_edge}]
set m5_east   [expr {$spine_high - 1.2 - 0.312 - [microns [$core xMin]]}]
set band_pitch [expr {2 * $m5_pitch}]
set band_west  [expr {int(($spine_low - [microns [$core xMin]] - 2.0) / $band_pitch)}]
set band_east  [expr {int(([microns [$core xMax]] - $spine_high - 2.0) / $band_pitch)}]

# The M7 straps feed the banks where they cross the banks' M6 straps. VDD
# and VSS alternate every 2.7 um and stand symmetric about the centre line
# between the columns, so the mirrored banks are fed at the same points
# in their own coordinates as the plain ones.
set centre    [expr {($spine_low + $spine_high) / 2.0}]
set m7_offset [format %.3f [expr {fmod($centre - [microns [$core xMin]], 2.7)}]]

# M8 and M9 carry the supply from the bumps across the die. At one VDD and
# one VSS strap of 1.6 um every 21.6 um, the top dropped 4.05% on VDD
# (run top route 03), nearly all of it in spreading along these two
# layers from each bump's point. The straps now stand every 5.4 um for
# each net, VDD and VSS 2.7 um apart, four times the metal: 1.6 um is
# under M8's maximum width of 2 um, and 1.1 um of spacing meets the
# deck's 1 um between wide wires. The M9 straps' centres stand on the
# centre line between the columns (modulo 2.7 um), so that a plain and a
# mirrored bank see them at the same local x.
set m9_offset [format %.3f [expr {fmod($centre - [microns [$core xMin]] - 0.8, 2.7)}]]
# The M7 straps reach up to the last M8 strap. Left to itself, pdngen
# put a last VDD strap across the core's north edge, which lengthened
# every VDD M7 strap by 1.06 um into tracks that routed signals may use;
# the M8 strap groups therefore end at least 1 um inside the core.
set core_height [expr {[microns [$core yMax]] - [microns [$core yMin]]}]
set m8_straps [expr {int(($core_height - 4.0 - 2 * 1.6 - 1.1 - 1.0) / 5.4) + 1}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch \
  -offset $m5_offset -number_of_straps $m5_straps
if {$m5_east_edge} {
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch \
    -offset $m5_east -number_of_straps 1
}
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $band_pitch \
  -offset 1.0 -number_of_straps $band_west
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $band_pitch \
  -offset [expr {$spine_high + 1.0 - [microns [$core xMin]]}] -number_of_straps $band_east
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 4.0 \
  -number_of_straps $m8_straps
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the deck above M6 (V6 spacing and the
# M9 wires), so the M6 to M7 and M8 to M9 connections get explicit cut
# pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# The bank's supply pins are its M6 straps, met here by the top's M7.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells bank \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
