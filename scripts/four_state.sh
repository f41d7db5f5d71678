#!/usr/bin/env bash
# ============================================================================
# four_state.sh : reset checks in four-state simulation
# ============================================================================

# Exit status 1 is a failed check and 2 a run that could not be judged
# (missing tool or file, tool error, crash or time-out).

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/four_state
idle=400
replacements=()
started=$SECONDS

while [[ $# -gt 0 ]]; do
  case $1 in
    --work)    work=$2; shift 2 ;;
    --idle)    idle=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    *)         echo "four-state: ERROR, unknown option $1"; exit 2 ;;
  esac
done

export TMPDIR=/tmp

error() {
  echo "four-state: ERROR, $* ($((SECONDS - started)) s)"
  exit 2
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in yosys iverilog vvp python3 timeout awk; do
  command -v "$tool" >/dev/null || error "missing tool $tool"
done

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cell_library=$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
sram_library=$platform/lib/NLDM/fakeram7_256x32.lib
sram_model=$platform/verilog/fakeram7_256x32.v
bench=$root/tb/four_state
for file in "$cell_library" "$sram_library" "$sram_model" "$root/design.json" \
            "$bench/four_state_tb.sv" "$bench/kit_cells.v"; do
  [[ -f $file ]] || error "missing file $file"
done

mkdir -p "$work" || error "cannot create $work"
rm -f "$work"/netlist.v "$work"/sim.vvp "$work"/*.log

# RTL in the order of the design description, with any replacements
sources=$(python3 - "$root" "${replacements[@]}" 2>"$work/files.log" <<'PY'
import json, sys, os
root = sys.argv[1]
files = json.load(open(os.path.join(root, "design.json")))["files"]
for pair in sys.argv[2:]:
    name, copy = pair.split("=", 1)
    if name not in files:
        sys.exit(f"replacement {name} is not a design file")
    files[files.index(name)] = os.path.abspath(copy)
for name in files:
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit(f"missing file {path}")
    print(path)
PY
) || error "$(cat "$work/files.log")"
package=$(grep '/compactor_pkg.sv$' <<<"$sources") || error "no package in the file list"

# The kit's SRAM model without its timing block, which iverilog does not
# parse. The model ORs each write into the old word, so a word that powers
# up unknown would stay unknown, and the write is made to replace the word.
sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$sram_model" >"$work/fakeram7_256x32.v"
grep -q '^module fakeram7_256x32' "$work/fakeram7_256x32.v" || error "SRAM model not found in $sram_model"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram7_256x32.v" || error "SRAM model write not found in $sram_model"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Arrays become plain flops and every enable a multiplexer, so an unknown
# select spreads as it does in gates. No pass that sets or resolves initial
# values is run, and the selects stop the run on any init attribute, memory
# or latch.
cat >"$work/netlist.ys" <<YS
read_liberty -lib $cell_library $sram_library
read_slang --threads 2 --no-implicit-memories $(tr '\n' ' ' <<<"$sources")
hierarchy -check -top compactor
proc
select -assert-none a:init
select -assert-none m:*
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$mem_v2 t:\$memwr_v2 t:\$memrd_v2
pmuxtree
bwmuxmap
opt_clean
select -assert-none a:init
write_verilog -noattr $work/netlist.v
YS
timeout 300 yosys -q -l "$work/yosys.log" -s "$work/netlist.ys" >/dev/null 2>&1 \
  || error "yosys failed, see $work/yosys.log"
[[ -s $work/netlist.v ]] || error "no netlist written"
if grep -Eq '^\s*initial\b|^\s*reg\b[^;]*=' "$work/netlist.v"; then
  error "netlist holds initial values"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

timeout 300 iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb \
  "$package" "$bench/four_state_tb.sv" "$work/netlist.v" "$work/fakeram7_256x32.v" \
  "$bench/kit_cells.v" >"$work/iverilog.log" 2>&1 \
  || error "iverilog failed, see $work/iverilog.log"

# Both phases of clk_lite_en against the reset edges. Each phase has its
# own seed for the values that the second stages take on an unknown. Where
# each sees one unknown, seed 2 gives the core's 0 and the lite's 1, and
# seed 3 the reverse.
seeds=(2 3)
results=()
failures=0
for phase in 0 1; do
  log=$work/sim_$phase.log
  status=0
  # vvp reports a failed assertion of the design as an ERROR line and a
  # Time line. Only the first hundred are kept, because an unknown that
  # spreads through the core can fail millions of them.
  timeout 120 vvp -n "$work/sim.vvp" +idle_cycles="$idle" +lite_phase=$phase \
    +resolve_seed="${seeds[$phase]}" 2>&1 \
    | awk -v limit=100 '
        /^ERROR:/ { failed++; dropped = (failed > limit); if (!dropped) print; next }
        dropped && /^ +Time: / { dropped = 0; next }
        { dropped = 0; print }
        END { printf "four-state: %d assertions failed\n", failed }' >"$log" || status=$?

  assertions=$(sed -n 's/^four-state: \([0-9]*\) assertions failed$/\1/p' "$log")
  summary=$(sed -n 's/^four-state: \(lite phase .*\)$/\1/p' "$log" | tail -1)
  entries=$(grep -c -E '^four-state: case (core|lite) reset, ' "$log")
  grep '^four-state: ' "$log" | grep -v -E '^four-state: (lite phase|case|PASS|FAIL|[0-9]+ assertions failed)' | head -20
  [[ -n $assertions ]] || error "lite phase $phase left no assertion count, see $log"

  if [[ $status -eq 0 && $assertions -eq 0 ]] && grep -q '^four-state: PASS$' "$log"; then
    # Both reset entries must have run for a pass
    [[ $entries -eq 2 ]] || error "lite phase $phase passed with $entries of 2 reset entries run, see $log"
    results+=("$summary")
  elif [[ $assertions -ne 0 ]] || grep -q '^four-state: FAIL' "$log"; then
    errors=$(sed -n 's/^four-state: FAIL, \([0-9]*\) errors$/\1/p' "$log")
    results+=("$summary, ${errors:-0} errors and $assertions assertions")
    failures=$((failures + 1))
  else
    reason=$(sed -n 's/^four-state: ERROR, //p' "$log" | tail -1)
    error "lite phase $phase ended with status $status and ${reason:-no verdict}, see $log"
  fi
done

verdict=PASS
[[ $failures -eq 0 ]] || verdict=FAIL
echo "four-state: $verdict, ${results[0]}; ${results[1]} ($((SECONDS - started)) s)"
[[ $failures -eq 0 ]] || exit 1
