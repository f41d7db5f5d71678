#!/usr/bin/env bash
# ============================================================================
# bank_stage_faults.sh : stop checks of the bank stages on planted faults
# ============================================================================

# Each case loads the placed bank in the flow's environment, plants one
# fault and runs the stop checks. The run must stop with the message of the
# check that is meant to catch the fault, and the clean case must pass.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

results=$root/build/bank/results/asap7/bank/base
if [[ ! -f $results/3_4_detail_place.odb ]]; then
  echo "missing $results/3_4_detail_place.odb (make bank-place)"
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
load_stage 3_4_detail_place

set srams {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
switch $fault {
  overlap {
    [lindex $srams 1] setPlacementStatus PLACED
    [lindex $srams 1] setLocation {*}[[lindex $srams 0] getLocation]
    [lindex $srams 1] setPlacementStatus FIRM
  }
  off_grid {
    lassign [[lindex $srams 0] getLocation] x y
    [lindex $srams 0] setPlacementStatus PLACED
    [lindex $srams 0] setLocation [expr {$x + 1}] $y
    [lindex $srams 0] setPlacementStatus FIRM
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

# Fault and the message that its check must stop with.
cases=(
  "none|FAULT-CHECK clean"
  "unmatched|SDC: .* warnings"
  "unconstrained|check_setup is not clean"
  "overlap|overlaps"
  "off_grid|off the (manufacturing|row) grid"
  "open_supply|supply pins are on no net"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  fault=${entry%%|*}
  message=${entry#*|}
  status=0
  make --no-print-directory -C "$root" -f flow/bank.mk bank-run BANK_SCRIPT="$work/fault.tcl" \
    FAULT=$fault FAULT_DIR="$work" >"$work/$fault.log" 2>&1 || status=$?
  if [[ $fault == none ]]; then
    [[ $status -eq 0 ]] && grep -Eq "$message" "$work/$fault.log" && ok=1 || ok=0
  else
    [[ $status -ne 0 ]] && grep -Eq "^Error: .*($message)" "$work/$fault.log" && ok=1 || ok=0
  fi
  if [[ $ok -eq 1 ]]; then
    echo "pass  $fault: $(grep -m1 -E '^Error|FAULT-CHECK' "$work/$fault.log" || true)"
    passed=$((passed + 1))
  else
    echo "FAIL  $fault (exit $status)"
    grep -E '^Error' "$work/$fault.log" | head -3
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
