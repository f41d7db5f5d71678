#!/usr/bin/env bash
# ============================================================================
# through_bus_pins_bad.sh : pin table on good and damaged databases
# ============================================================================

# Usage: tests/through_bus_pins_bad.sh TOP_DATABASE BANK_DATABASE
# Damaged copies are written to CHECK_WORK, or to a temporary folder.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=${1:-$root/build/compactor/results/asap7/compactor/base/6_final.odb}
bank=${2:-$root/build/bank/results/asap7/bank/base/6_final.odb}
if [[ -n ${CHECK_WORK:-} ]]; then
  work=$CHECK_WORK
  mkdir -p "$work"
else
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi

for database in "$top" "$bank"; do
  if [[ ! -f $database ]]; then
    echo "missing database $database"
    exit 1
  fi
done

passed=0
failed=0

# Expect an exit status and a line of the log. A failing run must leave no table.
expect() {
  local name=$1 status=$2 pattern=$3 top_database=$4 bank_database=$5
  local output=$work/$name.rst actual=0
  rm -f "$output"
  openroad -python -exit "$root/scripts/through_bus_pins.py" "$top_database" "$bank_database" "$output" \
    >"$work/$name.log" 2>&1 || actual=$?
  local written=0
  [[ -f $output ]] && written=1
  if [[ $actual -eq $status ]] && grep -Eq "$pattern" "$work/$name.log" \
     && [[ $written -eq $((status == 0 ? 1 : 0)) ]]; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $actual, expected $status and /$pattern/, table written: $written)"
    grep -E "^(FAIL|ERROR)" "$work/$name.log" || tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

damage() {
  local fault=$1 source=$2
  openroad -python -exit "$root/tests/cases/through_bus_damage.py" "$fault" "$source" "$work/$fault.odb" \
    >"$work/$fault.damage.log" 2>&1 || true
  if [[ ! -f $work/$fault.odb ]]; then
    echo "FAIL  damage $fault"
    tail -5 "$work/$fault.damage.log"
    exit 1
  fi
}

for fault in port_removed port_off_edge port_layer port_moved_along ports_swapped; do
  damage $fault "$top"
done
for fault in bank_pin_moved bank_bit_moved bank_logic bank_gated; do
  damage $fault "$bank"
done

# ----------------------------------------------------------------------------
# Good databases
# ----------------------------------------------------------------------------

expect good 0 "1088 ports, 4352 bank pins" "$top" "$bank"
rows=$(grep -c '^   ``through_\(in\|out\)\[' "$work/good.rst" || true)
if [[ $rows -eq 1088 ]]; then
  echo "pass  good_rows"
  passed=$((passed + 1))
else
  echo "FAIL  good_rows ($rows rows, expected 1088)"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Damaged databases
# ----------------------------------------------------------------------------

expect port_removed 1 "port through_in\[100\] has 0 pin shapes" "$work/port_removed.odb" "$bank"
expect port_off_edge 1 "port through_out\[300\] .* is off the south edge" "$work/port_off_edge.odb" "$bank"
expect port_layer 1 "port through_in\[20\] is on M7, not M5" "$work/port_layer.odb" "$bank"
expect port_moved_along 1 "bank_0/through_in\[10\] at x .* does not line up with through_in\[10\]" \
  "$work/port_moved_along.odb" "$bank"
expect ports_swapped 1 "reaches bank_0/through_in\[4\], not bank_0/through_in\[3\]" "$work/ports_swapped.odb" "$bank"
expect bank_pin_moved 1 "bank through_in\[5\] .* do not line up" "$top" "$work/bank_pin_moved.odb"
expect bank_bit_moved 1 "bank_0/through_in\[6\] lies at .* in the top's abstract but at .* by the bank database" \
  "$top" "$work/bank_bit_moved.odb"
expect bank_logic 1 "bank through_in\[7\] reaches damage_gate" "$top" "$work/bank_logic.odb"
expect bank_gated 1 "is clocked from .*GCLK, not straight from clk" "$top" "$work/bank_gated.odb"

# ----------------------------------------------------------------------------
# Inputs the script cannot read
# ----------------------------------------------------------------------------

printf 'not a database\n' >"$work/text.odb"
expect missing_database 2 "^ERROR .* is missing" "$work/none.odb" "$bank"
expect not_a_database 2 "^ERROR .* is not an OpenDB database" "$top" "$work/text.odb"
expect levels_swapped 2 "^ERROR .* holds bank, not compactor" "$bank" "$top"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
