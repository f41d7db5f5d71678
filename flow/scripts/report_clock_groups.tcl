# ============================================================================
# report_clock_groups.tcl : clock arrival at the registers, group by group
# ============================================================================

# Run in the flow's environment on a database with its tree, one corner
# loaded, for example:
#   make compactor-run COMPACTOR_SCRIPT=flow/scripts/report_clock_groups.tcl \
#     COMPACTOR_CORES=1 CORNERS=slow REPORT_DB=.../5_1_grt.odb \
#     REPORT_GROUPS=groups.txt
# Each register clock pin of clk belongs to the clock gate that drives its
# branch, or to the ungated register tree. For each group and unit (the
# first two levels of the register's name) the file gets the number of
# registers and their least, mean and greatest arrival in ps; the session
# prints the spread of the group means. Parasitics come as in
# report_paths.tcl. It judges nothing.
source $::env(BANK_SCRIPTS)/stage.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "report_clock_groups.tcl: load one corner, CORNERS is $::env(CORNERS)"
}
read_libraries
read_db $::env(REPORT_DB)
source $::env(SET_RC_TCL)
source $::env(BANK_SCRIPTS)/sdc_after_tree.tcl
if {[grt::have_routes] && !([info exists ::env(REPORT_ESTIMATE)] && $::env(REPORT_ESTIMATE) eq "placement")} {
  estimate_parasitics -global_routing
  puts "Groups: parasitics estimated from the stored global route"
} else {
  estimate_parasitics -placement
  puts "Groups: parasitics estimated from placement"
}

# The gate of a register is the first clock gate met walking back from its
# clock pin through buffers and inverters.
proc gate_of {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return "tree"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return "tree"
    }
    set net [$input getNet]
  }
  error "report_clock_groups.tcl: no root within 40 stages of [$pin getName]"
}

set block [ord::get_db_block]
set groups [dict create]
set count 0
set unclocked {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string is double -strict $arrival] == 0 || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "report_clock_groups.tcl: no database pin for $name"
  }
  set gate [gate_of $iterm]
  set parts [split [[$iterm getInst] getName] /]
  set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] /]
  dict lappend groups "$gate $unit" $arrival
  incr count
}
if {!$count} {
  error "report_clock_groups.tcl: no register clock pin of clk has an arrival"
}
set out [open $::env(REPORT_GROUPS) w]
puts $out "# gate unit registers least_ps mean_ps greatest_ps ($::env(REPORT_DB), $::env(CORNERS))"
set means {}
dict for {key values} $groups {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  lappend means $mean
  puts $out [format "%s %d %.1f %.1f %.1f" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
close $out
puts "Groups: [llength $unclocked] register clock pins without an arrival [lrange $unclocked 0 4]"
puts [format "Groups: %d registers in %d groups; group means from %.1f to %.1f ps" \
  $count [dict size $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
