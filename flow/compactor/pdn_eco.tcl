# ============================================================================
# pdn_eco.tcl : the top's power grid built again on the routed database
# ============================================================================

# The grid of pdn_grid.tcl changed after the top was routed (M8 and M9
# straps every 5.4 um in place of 21.6 um). M8 and M9 carry no signal
# (the top routes on M2 to M7), and the new M7 to M8 vias stand on the M7
# straps, so the supply wires are removed and the grid is built again
# without touching a routed net. On a database whose grid is already the
# current one, the stage builds the same grid again.
source $::env(BANK_SCRIPTS)/stage.tcl
read_libraries
read_db $::env(PDN_ECO_INPUT)

set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "pdn_eco.tcl: no net $name"
  }
  set wires [$net getSWires]
  puts "PDN ECO: $name has [llength $wires] special wires; removed"
  foreach wire $wires {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

source [file join [file dirname [info script]] pdn_grid.tcl]
check_grid

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set counts {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict incr counts [[$box getTechLayer] getName]
    }
  }
  puts "PDN ECO: $name shapes by layer: $counts"
}
write_db $::env(PDN_ECO_OUTPUT)
