# ============================================================================
# bank_views.tcl : abstract and timing view of the placed bank
# ============================================================================

# One corner per session, because with several loaded every view takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views  $::env(COMPACTOR_VIEWS)
file mkdir $views

switch $corner {
  slow    { set libraries $::env(WC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  fast    { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "bank_views.tcl: unknown corner $corner" }
}
lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

suppress_message STA 1111
suppress_message STA 1212
puts "Views: reading libraries [clock format [clock seconds]]"
foreach library $libraries {
  read_liberty $library
}
read_db $::env(BANK_DATABASE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts the input driver into every arc, which would
# hide about 25 ps of hold at the top, so the bank's SDC is read without
# its set_driving_cell.
set source [open $::env(BANK_SDC)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength [split $text "\n"]] - 1} {
  error "bank_views.tcl: expected exactly one set_driving_cell in $::env(BANK_SDC)"
}
set copy $views/bank_views_$corner.sdc
set sink [open $copy w]
puts $sink [join $kept "\n"]
close $sink

# A routed bank has its tree, so the port budgets count from its registers'
# mean arrival and its own extracted parasitics are read.
set spef [file rootname $::env(BANK_DATABASE)].spef
set routed [file exists $spef]
if {$routed || [grt::have_routes]} {
  set ::clock_tree_built 1
}
read_sdc $copy

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Before the bank is routed, a globally routed database gives its tree's
# latency within a few ps, so that the top's tree can start early.
source $::env(SET_RC_TCL)
if {$routed} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} elseif {[grt::have_routes]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bank_$corner -cell_name bank $views/bank_$corner.lib

# write_timing_model gives each clock-to-output arc one table, from its
# max analysis without derates: on the routed bank of run bank route 05
# the fast view read 21 ps over the bank's own min analysis on every
# request and drain output (drain_return_data[31]: 201.7 ps against 179.5
# derated, 212.1 derated max), so the top's hold on paths from the banks
# read about 11 ps better than flat timing. The fast view serves hold at
# the top, so its clock-to-output tables are replaced by the min analysis
# without derates (the top applies its own) at each load of the table,
# written by scripts/view_min_arcs.py.
# Its hold constraints at the inputs are written without the bank's
# derates too, but the top applies none to a constraint: flat timing of
# run top ECO 05 missed hold by 4.9 ps at FF from the top's through_in
# ports into bank_4's through registers, whose view constraint (78.6 ps
# for through_in[110] falling) is the bank's min analysis without its
# 5% on the clock inside the bank (161 ps) and on the data path (89 ps).
# They are replaced by the requirement of the min analysis with the
# bank's derates and without clock uncertainty (the top adds its own):
# the capture time at the register, less the data path's delay from the
# pin, for each input and edge.
if {$corner eq "fast"} {
  set_clock_uncertainty -hold 0 [all_clocks]
  set holds [open $views/bank_${corner}_hold.txt w]
  puts $holds "# pin edge hold_ps (bank_views.tcl, $::env(BANK_DATABASE), min analysis with derates)"
  set inputs 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} {
      continue
    }
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      # The requirement less the data's delay from the pin is the launch
      # time less the slack (for hold, slack = arrival - required).
      set launch [get_property [lindex [get_property $path points] 0] arrival]
      set hold [expr {$launch - [get_property $path slack]}]
      puts $holds [format "%s %s %.4f" $name $edge $hold]
      incr inputs
    }
  }
  close $holds
  if {!$inputs} {
    error "bank_views.tcl: no hold requirement found at any input"
  }
  # Each derate of the bank's SDC is set back to 1.
  set derates 0
  foreach line $kept {
    if {[regexp {^\s*set_timing_derate\M} $line]} {
      set undo [regsub {\s[0-9]*\.[0-9]+(\s|$)} $line { 1.0\1}]
      if {$undo eq $line} {
        error "bank_views.tcl: no derate value in '$line'"
      }
      eval $undo
      incr derates
    }
  }
  if {!$derates} {
    error "bank_views.tcl: no set_timing_derate in $::env(BANK_SDC)"
  }
  set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
  set table [open $views/bank_${corner}_min_arcs.txt w]
  puts $table "# pin edge load_fF min_arrival_ps (bank_views.tcl, $::env(BANK_DATABASE))"
  foreach load $loads {
    set_load $load [all_outputs]
    foreach edge {rise fall} {
      set report $views/bank_${corner}_min_report.txt
      report_checks -path_delay min -${edge}_to [all_outputs] -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 4 -no_line_splits > $report
      set source [open $report]
      set text [read $source]
      close $source
      file delete $report
      set rows 0
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(output\)\s+(\S+)\s+(\S+)\s+(\S+)} $line match pin required arrival]} {
          puts $table "$pin $edge $load $arrival"
          incr rows
        }
      }
      if {$rows != [llength [all_outputs]]} {
        error "bank_views.tcl: $rows min arrivals for [llength [all_outputs]] outputs ($edge, $load fF); report begins:\n[join [lrange [split $text "\n"] 0 8] "\n"]"
      }
    }
  }
  close $table
  puts [exec python3 $::env(VIEW_MIN_ARCS) $views/bank_$corner.lib $views/bank_${corner}_min_arcs.txt \
    $views/bank_${corner}_hold.txt]
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bank.lef
}
puts "Views: bank_$corner.lib from $::env(BANK_DATABASE) (routed $routed)"
