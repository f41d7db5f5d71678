#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh : floorplan check on good and damaged databases
# ============================================================================

# The placed bank must pass. A copy with one SRAM turned to R0 must fail the
# orientation rule, and the placed bank held to a tighter chain length or
# utilization must fail that rule.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/bank/placed.odb}
config=$root/flow/bank/config.mk
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [[ ! -f $database ]]; then
  echo "missing placed database $database (make bank-place)"
  exit 1
fi

passed=0
failed=0

# Expect exit status and, for a failure, the rule that must be reported.
expect() {
  local name=$1 status=$2 rule=$3
  shift 3
  local actual=0
  openroad -python -exit "$root/scripts/check_floorplan.py" "$@" >"$work/$name.log" 2>&1 || actual=$?
  local log=$work/$name.log ok=0
  if [[ $status -eq 0 ]]; then
    [[ $actual -eq 0 ]] && ok=1
  elif [[ $actual -ne 0 ]] && grep -q "^FAIL  $rule" "$log"; then
    ok=1
  fi
  if [[ $ok -eq 1 ]]; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $actual)"
    grep -E "^(pass|FAIL)" "$work/$name.log" || tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Good database
expect placed 0 "" "$database" "$config"

# Rotated SRAM
cat >"$work/rotate.tcl" <<TCL
read_db $database
foreach inst [[[[ord::get_db] getChip] getBlock] getInsts] {
  if {[[\$inst getMaster] getName] eq "fakeram7_256x32"} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R0
    \$inst setPlacementStatus FIRM
    break
  }
}
write_db $work/rotated.odb
TCL
openroad -exit -no_splash "$work/rotate.tcl" >"$work/rotate.log" 2>&1
expect rotated_sram 1 "sram orientation" "$work/rotated.odb" "$config"

# Chains longer than the limit
sed 's/^export SCAN_CHAIN_MAX .*/export SCAN_CHAIN_MAX = 100/' "$config" >"$work/short_chains.mk"
expect long_chains 1 "scan chain length" "$database" "$work/short_chains.mk"

# Utilization above the limit
sed 's/^export BANK_UTILIZATION_MAX .*/export BANK_UTILIZATION_MAX = 40/' "$config" >"$work/dense.mk"
expect dense_core 1 "utilization" "$database" "$work/dense.mk"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
