#!/usr/bin/env bash
# ============================================================================
# bank_stage_faults.sh : stop checks of the bank stages on planted faults
# ============================================================================

# Each case loads the pin-placed bank in the flow's environment, plants one
# fault and runs the stop check that must catch it. The clean case must run
# every check without an error.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

results=$root/build/bank/results/asap7/bank/base
if [[ ! -f $results/2_5_pins.odb ]]; then
  echo "missing $results/2_5_pins.odb (make bank-floorplan)"
  exit 1
fi

# SDC copies: one names a port that does not exist, one drops the lane
# output budgets.
sed '$a set_false_path -from [get_ports no_such_port]' "$root/constraints/bank.sdc" >"$work/unmatched.sdc"
grep -v 'lane_outputs$' "$root/constraints/bank.sdc" >"$work/unconstrained.sdc"

cat >"$work/fault.tcl" <<'TCL'
source $::env(BANK_SCRIPTS)/stage.tcl
set fault $::env(FAULT)
if {$fault in {unmatched unconstrained}} {
  set ::env(SDC_FILE) $::env(FAULT_DIR)/$fault.sdc
}
load_stage 2_5_pins

set srams {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
switch $fault {
  overlap {
    [lindex $srams 1] setLocation {*}[[lindex $srams 0] getLocation]
  }
  off_grid {
    lassign [[lindex $srams 0] getLocation] x y
    [lindex $srams 0] setLocation [expr {$x + 1}] $y
  }
  open_supply {
    foreach term [[lindex [[block] getInsts] end] getITerms] {
      if {[[$term getMTerm] getSigType] eq "POWER"} {
        $term disconnect
      }
    }
  }
}

check_constrained
check_macros
check_grid
puts "FAULT-CHECK clean"
TCL

passed=0
failed=0
for fault in none unmatched unconstrained overlap off_grid open_supply; do
  status=0
  make --no-print-directory -C "$root" -f flow/bank.mk bank-run BANK_SCRIPT="$work/fault.tcl" \
    FAULT=$fault FAULT_DIR="$work" >"$work/$fault.log" 2>&1 || status=$?
  if [[ $fault == none ]]; then
    expected=$(grep -c "FAULT-CHECK clean" "$work/$fault.log" || true)
    [[ $status -eq 0 && $expected -eq 1 ]] && ok=1 || ok=0
  else
    [[ $status -ne 0 ]] && ok=1 || ok=0
  fi
  if [[ $ok -eq 1 ]]; then
    echo "pass  $fault: $(grep -m1 -E '^Error|FAULT-CHECK' "$work/$fault.log" || true)"
    passed=$((passed + 1))
  else
    echo "FAIL  $fault (exit $status)"
    tail -5 "$work/$fault.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
