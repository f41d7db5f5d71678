#!/usr/bin/env bash
# ============================================================================
# four_state_bad.sh : four-state reset check on good and mutated RTL
# ============================================================================

# The RTL must pass. Each mutated copy must fail with the named output, and
# a run that ends in a tool error does not count as caught.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/four_state_bad}
mkdir -p "$work"

passed=0
failed=0

record() {
  if [[ $1 -eq 1 ]]; then
    echo "pass  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

# Good RTL
status=0
bash "$root/scripts/four_state.sh" --work "$work/good" >"$work/good.log" 2>&1 || status=$?
tail -1 "$work/good.log"
ok=0
[[ $status -eq 0 ]] && ok=1
record $ok "rtl passes"

# Copy FILE with one line changed by the sed script, run the check on it and
# expect a failed check that shows MESSAGE.
mutant() {
  local name=$1 file=$2 script=$3 message=$4
  local copy=$work/$name/$(basename "$file")
  mkdir -p "$work/$name"
  sed "$script" "$root/$file" >"$copy"

  local changed
  changed=$(diff "$root/$file" "$copy" | grep -c '^<')
  if [[ $changed -ne 1 ]]; then
    record 0 "$name ($changed lines changed, expected 1)"
    return
  fi

  local status=0 ok=0
  bash "$root/scripts/four_state.sh" --work "$work/$name" --replace "$file=$copy" \
    >"$work/$name.log" 2>&1 || status=$?
  tail -1 "$work/$name.log"
  if [[ $status -eq 1 ]] && grep -q "^four-state: $message" "$work/$name.log"; then
    ok=1
  fi
  record $ok "$name (exit $status)"
}

# Control outputs that lose their reset
mutant lite_rvalid rtl/lite_registers.sv \
  "/if (!lite_rst_n) begin/,/end else/{/^ *rvalid *<= 1'b0;/d}" \
  "lite_rvalid unknown"
mutant axi_awvalid rtl/axi_write_master.sv \
  "/if (both_reset) begin/,/end else/{/^ *axi_awvalid *<= 1'b0;/d}" \
  "axi_awvalid unknown"

# Unknown for the first cycle after release only
mutant fill_ready rtl/fill_distributor.sv \
  "/if (!rst_n) begin/,/end else begin/{/^ *ready *<= 1'b0;/d}" \
  "fill_ready unknown"

# Known but wrong reset value
mutant irq_enable rtl/lite_registers.sv \
  "/if (!lite_rst_n) begin/,/end else/s/irq_enable  <= '0;/irq_enable  <= '1;/" \
  "read of 0x0c 0x0000000f, not the reset value 0"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
