#!/usr/bin/env bash
# ============================================================================
# check_budget_table_bad.sh : budget table check on good and damaged copies
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# Expect an exit status and a line of the output.
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local actual=0
  python3 "$root/scripts/check_budget_table.py" "$@" >"$work/$name.log" 2>&1 || actual=$?
  if [[ $actual -eq $status ]] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $actual, expected $status and /$pattern/)"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# A damaged copy of a file, by one sed expression that must change it.
damage() {
  local name=$1 source=$2 expression=$3
  sed "$expression" "$root/$source" >"$work/$name"
  if cmp -s "$root/$source" "$work/$name"; then
    echo "FAIL  damage $name left $source unchanged"
    exit 1
  fi
}

damage doc_through.rst doc/integration.rst \
  's/^\(   Through bus .*\)0 to 500        0 to 500/\10 to 450        0 to 500/'
damage doc_missing.rst doc/integration.rst 's/``drain_valid``, ``drain_buffer``,/``drain_valid``,/'
damage doc_held.rst doc/integration.rst 's/held at 0 /held at 1 /'
damage doc_load.rst doc/integration.rst 's/^\(   Scan chains .*\)  10$/\1  20/'
damage lane.sdc constraints/bank.sdc 's/set lane_delay    600/set lane_delay    550/'
damage driver.sdc constraints/bank.sdc 's/-lib_cell BUFx2_ASAP7_75t_R/-lib_cell BUFx4_ASAP7_75t_R/'
damage through.toml signoff/bank.toml '0,/input_ns  = \[0.0, 0.5\]/s//input_ns  = [0.0, 0.45]/'

expect good 0 "22 ports agree" 
expect doc_through 1 "through_in in func: table gives input delay 0 to 450 ps, SDC sets 0.0 to 500.0" \
  --doc "$work/doc_through.rst"
expect doc_missing 1 "drain_buffer is constrained in func but not in the table" --doc "$work/doc_missing.rst"
expect doc_held 1 "scan_en in func: table says held at 1, SDC holds it at 0" --doc "$work/doc_held.rst"
expect doc_load 1 "scan_out in func: table gives load 20 fF" --doc "$work/doc_load.rst"
expect sdc_lane 1 "control_valid in func: table gives input delay 0 to 600 ps, SDC sets 0.0 to 550.0" \
  --sdc "$work/lane.sdc"
expect sdc_driver 1 "table gives driver BUFx2_ASAP7_75t_R, SDC BUFx4_ASAP7_75t_R" --sdc "$work/driver.sdc"
expect toml_through 1 "sign-off entry 'through_\*' gives 0 to 450" --config "$work/through.toml"
expect missing_doc 2 "^ERROR .* is missing" --doc "$work/none.rst"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
