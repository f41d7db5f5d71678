#!/usr/bin/env bash
# ============================================================================
# scan_shift_bad.sh : scan shift simulation on good and damaged banks
# ============================================================================

# The bank netlist must shift. A copy with one scan input cut, a copy with
# one scan output tied low and a run with scan enable held low must fail.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/bank/placed.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [[ ! -f $netlist ]]; then
  echo "missing bank netlist $netlist (make bank-place)"
  exit 1
fi

passed=0
failed=0

# Expect a status and, for a failure, every pattern given in the log.
expect() {
  local name=$1 status=$2 input=$3
  shift 3
  local patterns=()
  while [[ $# -gt 0 && $1 != -- ]]; do
    patterns+=("$1")
    shift
  done
  [[ $# -gt 0 ]] && shift
  local log=$work/$name.log actual=0 ok=1
  python3 "$root/scripts/scan_shift.py" "$input" --top bank --chains 4 --set rst_n=1 \
    --build "$work/$name" "$@" >"$log" 2>&1 || actual=$?
  if [[ $status -eq 0 ]]; then
    [[ $actual -eq 0 ]] && grep -q "^PASS  scan shift of bank: 4 chains" "$log" || ok=0
  else
    [[ $actual -ne 0 ]] || ok=0
    for pattern in "${patterns[@]}"; do
      grep -q -E "$pattern" "$log" || ok=0
    done
  fi
  if [[ $ok -eq 1 ]]; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $actual)"
    tail -12 "$log"
    failed=$((failed + 1))
  fi
}

# Good netlist
expect good 0 "$netlist"
good=$netlist
if [[ $netlist == *.odb ]]; then
  good=$work/good/netlist_0.v
fi
if [[ ! -f $good ]]; then
  echo "no netlist written for the damaged copies"
  exit 1
fi

# Damaged copies must differ from the good netlist.
changed() {
  if cmp -s "$good" "$1"; then
    echo "FAIL  $(basename "$1") is not damaged"
    failed=$((failed + 1))
    return 1
  fi
}

# Scan input of the 500th scan flop cut
awk -v low="1'b0" '/\.SI\(/ && ++count == 500 { sub(/\.SI\([^)]*\)/, ".SI(" low ")") } { print }' \
  "$good" >"$work/cut.v"
changed "$work/cut.v" && expect cut_scan_input 1 "$work/cut.v" \
  "FAIL  chain ends after" "FAIL  [0-9]+ scan flops are on no chain"

# Scan output of chain 2 tied low, whether an assign or a cell pin drives it
awk -v tie=" assign scan_out[2] = 1'b0;" '
  /^ *assign scan_out\[2\] = / { print tie; tied = 1; next }
  /^endmodule/ && !tied { print tie; tied = 1 }
  { gsub(/\(scan_out\[2\]\)/, "(scan_out_open)"); print }
' "$good" >"$work/tied.v"
changed "$work/tied.v" && expect tied_scan_output 1 "$work/tied.v" \
  "^ +2 .*FAIL  chain ends after" "FAIL  3 chains found, 4 expected"

# Scan enable held low
expect scan_enable_low 1 "$good" \
  "^ +0 .*FAIL  the response does not follow" "^ +3 .*FAIL  the response does not follow" \
  -- --set scan_en=0

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
