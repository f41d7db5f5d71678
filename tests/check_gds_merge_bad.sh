#!/usr/bin/env bash
# ============================================================================
# check_gds_merge_bad.sh : merge check on good and damaged GDS files
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# Expect an exit status and a line of the output.
expect() {
  local name=$1 status=$2 pattern=$3 gds=$4
  local actual=0
  klayout -zz -r "$root/scripts/check_gds_merge.py" -rd gds="$gds" >"$work/$name.log" 2>&1 || actual=$?
  if [[ $actual -eq $status ]] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $actual, expected $status and /$pattern/)"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

for case in good empty_bank seven_banks three_srams; do
  klayout -zz -r "$root/tests/cases/gds_merge_case.py" -rd case=$case -rd out="$work/$case.gds"
done
printf 'not a layout\n' >"$work/text.gds"

expect good 0 "8 banks of 1 shapes and 1 cells each, 4 SRAM cells in each \(empty\)" "$work/good.gds"
expect empty_bank 1 "bank is empty .* the bank's GDS was not merged" "$work/empty_bank.gds"
expect seven_banks 1 "compactor places 7 banks, not 8" "$work/seven_banks.gds"
expect three_srams 1 "bank places 3 SRAM cells, not 4" "$work/three_srams.gds"
expect missing 2 "^ERROR .* is missing" "$work/none.gds"
expect not_a_layout 2 "^ERROR .* could not be read" "$work/text.gds"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
