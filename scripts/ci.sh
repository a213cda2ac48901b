#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named step and count it
step() {
  local name=$1
  shift
  echo "ci: ---- $name ----"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# judge a sign-off run by its verdict line
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log" && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# check the testbench, the design files and the lock at both levels
step "function cxd_seg" signoff_step build/ci/function_seg signoff/cxd_seg.toml --only lock,design,bench,mutants -j 4
step "function cxd_top" signoff_step build/ci/function_top signoff/cxd_top.toml --only lock,design,bench -j 4

# check the reference model
step "model self-test" /usr/bin/python3 tests/model/test_model.py

# build both levels at full size through detailed routing to GDS
step "flow cxd_seg" make gds-cxd_seg
step "flow cxd_top" make gds-cxd_top
step "clock transition" make check-clock-slew

# prove the last netlist of each level equal to its RTL
step "equivalence" make equiv
step "equivalence refuses a changed gate" make equiv-bad

# hold the placed design to the floorplan and scan targets
step "floorplan check cxd_seg" make check-floorplan-cxd_seg
step "floorplan check cxd_top" make check-floorplan-cxd_top
step "floorplan check refuses a bad floorplan" make check-floorplan-bad

# stitch the chains and shift through every one of them
step "scan shift" make check-scan
step "scan shift refuses a broken chain" make check-scan-bad

# no control output unknown after the resets
step "four-state reset" make check-xreset
step "four-state reset refuses a missing reset" make check-xreset-bad

# judge constraints and taps on the placed layouts
step "early cxd_seg" signoff_step build/ci/early_seg signoff/cxd_seg.toml --early build/flow/cxd_seg/place.def
step "early cxd_top" signoff_step build/ci/early_top signoff/cxd_top.toml --early build/flow/cxd_top/place.def

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
