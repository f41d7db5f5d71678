#!/usr/bin/env bash
# ============================================================================
# view_min_arcs_bad.sh : the fast view's min-arc rewrite on good and damaged
# inputs (tests/cases/view_min_arcs_case.*)
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lib=$root/tests/cases/view_min_arcs_case.lib
table=$root/tests/cases/view_min_arcs_case.txt
holds=$root/tests/cases/view_min_arcs_case_hold.txt

passed=0
failed=0

# Run the script on a copy of the case's view; expect an exit status and a
# line of its output.
expect() {
  local name=$1 status=$2 pattern=$3 arrivals=$4
  shift 4
  cp "$lib" "$work/$name.lib"
  local actual=0
  python3 "$root/scripts/view_min_arcs.py" "$work/$name.lib" "$arrivals" "$@" >"$work/$name.log" 2>&1 || actual=$?
  if [[ $actual -eq $status ]] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $actual, expected $status and /$pattern/)"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

damage() {
  local name=$1 expression=$2
  sed "$expression" "$table" >"$work/$name.txt"
  if cmp -s "$table" "$work/$name.txt"; then
    echo "FAIL  damage $name left the table unchanged"
    exit 1
  fi
}

# Good input: both tables rewritten, the transitions and the hold constraint kept.
expect good 0 "2 clock-to-output tables" "$table"
check() {
  if grep -q "$1" "$work/good.lib"; then
    echo "pass  good: $2"
    passed=$((passed + 1))
  else
    echo "FAIL  good: $2"
    failed=$((failed + 1))
  fi
}
check 'values("188.50000,190.50000");' "cell_rise from the table"
check 'values("189.50000,191.50000");' "cell_fall from the table"
check 'values("7.00000,10.00000");' "rise_transition kept"
check 'values("5.00000");' "hold constraint kept without HOLDS"

# With HOLDS: both hold constraints set, the arcs as before.
expect good_holds 0 "2 clock-to-output tables.*2 hold constraints set" "$table" "$holds"
for pattern in 'values("9.25000");' 'values("11.50000");' 'values("188.50000,190.50000");'; do
  if grep -q "$pattern" "$work/good_holds.lib"; then
    echo "pass  good_holds: $pattern"
    passed=$((passed + 1))
  else
    echo "FAIL  good_holds: $pattern"
    failed=$((failed + 1))
  fi
done

# A hold edge missing, an input the view lacks, and a hold table that is
# not scalar.
sed '/data_in fall/d' "$holds" >"$work/hold_missing.txt"
expect hold_missing 1 "no hold requirement for data_in fall" "$table" "$work/hold_missing.txt"
{ cat "$holds"; echo "other_in rise 3.0"; } >"$work/hold_extra.txt"
expect hold_extra 1 "not hold arcs of the view" "$table" "$work/hold_extra.txt"
sed 's/rise_constraint(scalar)/rise_constraint(template_1)/' "$lib" >"$work/table_lib.lib"
actual=0
python3 "$root/scripts/view_min_arcs.py" "$work/table_lib.lib" "$table" "$holds" >"$work/table_lib.log" 2>&1 || actual=$?
if [[ $actual -eq 1 ]] && grep -q "not scalar" "$work/table_lib.log"; then
  echo "pass  hold_table"
  passed=$((passed + 1))
else
  echo "FAIL  hold_table (exit $actual)"
  failed=$((failed + 1))
fi

# A load missing from the table, an unreadable line, a pin the view lacks,
# an empty table, and a view that was rewritten already.
damage missing_load '/fall 2.88/d'
expect missing_load 1 "no min arrival for data_out fall at 2.88" "$work/missing_load.txt"
damage unreadable 's/^data_out rise 1.44 188.5$/data_out rise 1.44 fast/'
expect unreadable 1 "cannot read" "$work/unreadable.txt"
damage unknown_pin '$a other_out rise 1.44 100.0'
expect unknown_pin 1 "not in the view" "$work/unknown_pin.txt"
damage empty '/^data_out/d'
expect empty 1 "holds no arrival" "$work/empty.txt"
cp "$lib" "$work/twice.lib"
python3 "$root/scripts/view_min_arcs.py" "$work/twice.lib" "$table" >/dev/null
actual=0
python3 "$root/scripts/view_min_arcs.py" "$work/twice.lib" "$table" >"$work/twice.log" 2>&1 || actual=$?
if [[ $actual -eq 1 ]] && grep -q "rewritten already" "$work/twice.log"; then
  echo "pass  twice"
  passed=$((passed + 1))
else
  echo "FAIL  twice (exit $actual)"
  failed=$((failed + 1))
fi

echo "view_min_arcs: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
