#!/bin/bash
# ============================================================================
# stamps_test.sh : flow/stamps.mk redoes a rule on a change of content only
# ============================================================================
# A throwaway makefile includes the stamp rules with one rule on one input.
# The rule must run on the first make, not after the input is only touched
# or replaced by a fresh copy with the same content, and again once its
# content changes. flow/stamps.mk must pass; tests/cases/stamps_dates.mk,
# which rewrites every stamp as plain dates would, must fail.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"

# run_case STAMP_RULES: 0 if the rule ran exactly when the content changed
run_case() {
  local rules=$1 work
  work="$(mktemp -d)"
  (
    set -e
    cd "$work"
    printf 'include %s\nout: $(call src,input.txt)\n\tcp input.txt out\n\techo ran >> runs\n' "$rules" > Makefile
    expect() {
      make -s out >/dev/null
      local got=0
      [ -f runs ] && got=$(wc -l < runs)
      if [ "$got" != "$2" ]; then
        echo "  after $1 the rule had run $got times, expected $2"
        exit 1
      fi
    }
    echo one > input.txt
    expect "the first make" 1
    expect "a second make" 1
    sleep 1; touch input.txt
    expect "a touch of the input" 1
    sleep 1; cp input.txt copy.txt; rm input.txt; mv copy.txt input.txt; touch input.txt
    expect "a fresh copy with the same content" 1
    sleep 1; echo two > input.txt
    expect "a change of content" 2
    expect "a make after the change" 2
  )
  local status=$?
  rm -rf "$work"
  return $status
}

status=0
if run_case "$root/flow/stamps.mk"; then
  echo "stamps_test: flow/stamps.mk passes"
else
  echo "stamps_test: FAIL, flow/stamps.mk"
  status=1
fi
if run_case "$root/tests/cases/stamps_dates.mk" >/dev/null; then
  echo "stamps_test: FAIL, tests/cases/stamps_dates.mk passed, so the test cannot tell dates from content"
  status=1
else
  echo "stamps_test: tests/cases/stamps_dates.mk fails, as it must"
fi
exit $status
