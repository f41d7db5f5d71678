# ============================================================================
# floorplan.tcl : die, core, rows and bank columns of the top
# ============================================================================

source $::env(BANK_SCRIPTS)/stage.tcl
load_stage 1_synth
check_constrained

set block [block]
set tech  [[ord::get_db] getTech]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 8} {
  error "expected 8 banks, found [llength $banks]"
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
set master [[lindex $banks 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch   [[$tech findLayer M4] getPitch]
set m5_pitch   [[$tech findLayer M5] getPitch]
set m6_pitch   [[$tech findLayer M6] getPitch]

# The top's tracks start at the same offsets as the bank's, so a bank's
# pins stay on the top's tracks when its origin is a multiple of the pitch.
# The M5 tracks lie a quarter pitch from the origin, so a mirrored bank's
# pins stay on them only if the bank width is an odd multiple of half the
# pitch, as the bank's floorplan makes it.
if {$width % $m5_pitch != $m5_pitch / 2} {
  error "bank width [microns $width] um is not an odd multiple of half the M5 pitch"
}

# Smallest value from start on whose offset from origin is a multiple of
# step, and which is itself a multiple of pitch.
proc aligned {start origin step pitch} {
  set value [expr {$origin + (($start - $origin + $step - 1) / $step) * $step}]
  while {$value % $pitch} {
    incr value $step
  }
  return $value
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

set margin  [dbu $::env(CORE_MARGIN)]
set band    [dbu $::env(EDGE_BAND)]
set spine   [dbu $::env(SPINE_WIDTH)]
set y_pitch [expr {$m4_pitch * $m6_pitch / [gcd $m4_pitch $m6_pitch]}]

set left_x  [aligned $margin $margin $site_width $m5_pitch]
set right_x [aligned [expr {$left_x + $width + $spine}] $margin $site_width $m5_pitch]
set south_y [aligned [expr {$margin + $band}] $margin $row_height $y_pitch]

# Banks stack with the smallest channel that keeps each on the row and
# track grid.
set step [aligned $height 0 $row_height $y_pitch]
if {$step - $height > [dbu $::env(BANK_CHANNEL_MAX)]} {
  error "channel of [microns [expr {$step - $height}]] um exceeds $::env(BANK_CHANNEL_MAX) um"
}

set core_width  [expr {(($right_x + $width - $margin + $site_width - 1) / $site_width) * $site_width}]
set north_edge  [expr {$south_y + 3 * $step + $height + $band}]
set core_height [expr {(($north_edge - $margin + $row_height - 1) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
                [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank order runs down the left column (R0) and then down the right (MY),
# whose spine-side pins then face west.
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {3 - $index % 4}]
  set y [expr {$south_y + $row * $step}]
  if {$index < 4} {
    set x $left_x
    set orient R0
  } else {
    set x $right_x
    set orient MY
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Bank: %-8s %-2s at (%.3f, %.3f)" [$inst getName] $orient [microns $x] [microns $y]]
}
check_macros

# ----------------------------------------------------------------------------
# Edge bands
# ----------------------------------------------------------------------------

# The banks block M1 to M6, so a net in an edge band runs east or west only
# in the band's own 7.5 um of M2, M4 and M6. Placed without limit, the AXI4
# master's and the crossbar spine's cells spread along the whole band, and
# global routing overflowed there on every tree of the reworked top (runs
# top tree 10 and 12, and their placement alone). Beyond EDGE_BAND_REACH of
# the spine a partial blockage caps the band at EDGE_BAND_DENSITY percent,
# which leaves room for the through bus's port buffers under the columns.
# The detailed placer takes a partial blockage as hard, so detail_place.tcl
# removes these before legalization.
set reach [dbu $::env(EDGE_BAND_REACH)]
set core  [$block getCoreArea]
set spine_low  [expr {$left_x + $width}]
set spine_high $right_x
set band_blockages 0
foreach {y_low y_high} [list [$core yMin] $south_y \
                          [expr {$south_y + 3 * $step + $height}] [$core yMax]] {
  foreach {x_low x_high} [list [$core xMin] [expr {$spine_low - $reach}] \
                            [expr {$spine_high + $reach}] [$core xMax]] {
    if {$x_high > $x_low && $y_high > $y_low} {
      set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
      $blockage setMaxDensity $::env(EDGE_BAND_DENSITY)
      incr band_blockages
    }
  }
}
puts [format "Edge bands: %d blockages of %s%% beyond %.1f um of the spine" \
  $band_blockages $::env(EDGE_BAND_DENSITY) [microns $reach]]

puts [format "Floorplan: die %.3f x %.3f um, spine %.3f um, channels %.3f um, bands %.3f um" \
  [microns $die_width] [microns $die_height] [microns [expr {$right_x - $left_x - $width}]] \
  [microns [expr {$step - $height}]] [microns [expr {$south_y - $margin}]]]

repair_ties

save_stage 2_1_floorplan
