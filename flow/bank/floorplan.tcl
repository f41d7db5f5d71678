# ============================================================================
# floorplan.tcl : die, core and rows of the bank
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 1_synth
check_constrained

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set units [[block] getDbUnitsPerMicron]
proc area_um2 {master} {
  global units
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Flops are counted at the size of their scan twin, which replaces them
# before placement.
set scan_area [area_um2 [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]]

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}


# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set site       [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set margin     $::env(CORE_MARGIN)

# The core was sized at RTL freeze from the cell area at the planned
# utilization, and stays at that size since the top is built around it.
set core_width  $::env(BANK_CORE_WIDTH)
set core_height $::env(BANK_CORE_HEIGHT)
set used [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$used > $::env(BANK_UTILIZATION_MAX)} {
  error [format "cells and macros fill %.1f%% of the frozen core, above %s%%" $used $::env(BANK_UTILIZATION_MAX)]
}

# Mirrored copies must land their M5 pins on the top's tracks, so the die
# width is an odd multiple of half the M5 pitch (0.024 um modulo 0.048 um).
set pitch [expr {0.048 * $units}]
set die_width [expr {round(($core_width + 2 * $margin) * $units)}]
while {$die_width % round($pitch) != round($pitch / 2)} {
  incr die_width
}
set die_width  [expr {double($die_width) / $units}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

puts [format "Floorplan: cells %.1f um2 (%d flops as scan), macros %.1f um2" \
  $cell_area $flops $macro_area]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um at %.1f%%" \
  $die_width $die_height $core_width $core_height $used]

repair_ties

save_stage 2_1_floorplan
