# ============================================================================
# stage.tcl : load, save and stop checks shared by own stages
# ============================================================================

# ----------------------------------------------------------------------------
# Load and save
# ----------------------------------------------------------------------------

# The fast RVT views carry arcs that the slow ones lack (STA-1111), and the
# SRAM view is read once for each corner (STA-1140).
proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

# Every STA warning while the SDC is read stops the run, because a pattern
# that matches nothing is only a warning in OpenSTA.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "SDC: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "SDC: [llength $warnings] warnings while reading $::env(SDC_FILE)"
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# ----------------------------------------------------------------------------
# Stop checks
# ----------------------------------------------------------------------------

# The flow's tie-fanout repair, which its own floorplan stage runs: one tie
# cell for each load, so that no constant net crosses the block. Cells are
# unplaced here, so the ties are left to global placement beside their loads.
proc repair_ties {} {
  set separation [expr {[info exists ::env(TIE_SEPARATION)] ? $::env(TIE_SEPARATION) : 0}]
  foreach {kind spec} [list lo $::env(TIELO_CELL_AND_PORT) hi $::env(TIEHI_CELL_AND_PORT)] {
    lassign $spec cell port
    set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $separation $lib/$cell/$port
  }
  set worst 0
  foreach inst [[block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus NONE
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
          if {$loads > $worst} { set worst $loads }
        }
      }
    }
  }
  puts "Ties: largest tie fanout after repair $worst"
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -generated_clocks -loops
  set log [utl::teeStringEnd]
  if {[regexp {[A-Za-z]} $log]} {
    error "check_setup is not clean"
  }
}

# Macros must sit inside the core, on the site and row grid, and apart.
proc check_macros {} {
  set block [block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width ||
        ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the row grid"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
}

# Every supply pin of every instance must be on a net.
proc check_supplies {} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are on no net"
  }
}

proc check_grid {} {
  check_supplies
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
