# ============================================================================
# macros.tcl : SRAM columns, channel blockage and taps of the bank
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 2_2_scan

set block [block]
set core  [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# A macro corner sits on a site boundary in x. In y it sits on a row boundary
# that is also on the M4 track pitch, so that the SRAM pins (0.060 um above
# each 0.528 um step) stay centred on M4 tracks: 2.16 um from the die origin.
set site_width [$site getWidth]
set row_height [$site getHeight]
set pin_step   [expr {round(2.16 * $units)}]

proc snap_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}
proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != 4} {
  error "expected 4 SRAMs, found [llength $srams]"
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]

# Two columns of two along the west edge, away from the spine. Both columns
# are mirrored (MY) so that the pins face east. The outer column's pins face
# the channel, the inner column's pins face the logic. Each buffer keeps one
# SRAM in each column, so both buffers see the same wire lengths.
set master  [[lindex $srams 0] getMaster]
set width   [$master getWidth]
set height  [$master getHeight]
set channel [expr {round($::env(SRAM_CHANNEL) * $units)}]

set outer_x  [$core xMin]
set inner_x  [snap_up [expr {$outer_x + $width + $channel}] [$core xMin] $site_width]
set bottom_y [snap_up [$core yMin] 0 $pin_step]
set top_y    [snap_down [expr {[$core yMax] - $height}] 0 $pin_step]

set slots [list \
  [list $outer_x $bottom_y] [list $inner_x $bottom_y] \
  [list $outer_x $top_y]    [list $inner_x $top_y]]

foreach inst $srams slot $slots {
  $inst setOrient MY
  $inst setLocation {*}$slot
  $inst setPlacementStatus FIRM
  puts [format "Macro: %-40s %s at (%.3f, %.3f)" [$inst getName] MY \
    [expr {double([lindex $slot 0]) / $units}] [expr {double([lindex $slot 1]) / $units}]]
}

check_macros

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

# The outer column reaches the logic only through the channel, whose rows
# must keep room for its pin registers and for hold buffers on its inputs.
# A partial blockage caps other logic there (density in percent).
set channel_low  [expr {$outer_x + $width}]
set channel_high $inner_x
odb::dbBlockage_create $block $channel_low [$core yMin] $channel_high [$core yMax]
set blockage [lindex [$block getBlockages] end]
$blockage setMaxDensity $::env(CHANNEL_DENSITY)

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

source $::env(TAPCELL_TCL)

save_stage 2_3_macros
