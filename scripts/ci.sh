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

# A listed miss: the target must fail, and signoff/pending must list it under its name.
listed_miss() {
  local key=$1
  shift
  if "$@"; then
    echo "ci: $key passed, but signoff/pending still lists it as a miss"
    return 1
  fi
  if ! grep -q "^$key " signoff/pending; then
    echo "ci: $key failed, and signoff/pending does not list it"
    return 1
  fi
  echo "ci: $key failed, as signoff/pending lists"
}

# The flow's tools and the sign-off runs in the foreground share the flow's cores. The runs in the background
# keep to the cores below them, four for the top's mutants and the three left for the partition, so that
# neither slows the flow.
flow_cores=${FLOW_CPUS:-7-14}

# judge a sign-off run by its verdict line
signoff_step() {
  local out=$1
  shift
  taskset -c "$flow_cores" signoff run "$@" --out "$out" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log" && [ "$status" -eq 0 ]
}

# Start a sign-off run in the background on the given cores, in a process group of its own so that it can
# be stopped whole.
declare -A background_pids background_starts
start_background() {
  local out=$1 cores=$2
  shift 2
  echo "ci: started $out in the background on cores $cores"
  setsid taskset -c "$cores" signoff run "$@" --out "$out" > "$out.log" 2>&1 &
  background_pids[$out]=$!
  background_starts[$out]=$SECONDS
}

# wait for a run in the background and judge it by its verdict line
judge_background() {
  local out=$1
  local status=0
  wait "${background_pids[$out]}" || status=$?
  unset "background_pids[$out]"
  cat "$out.log"
  echo "ci: $out ran for $((SECONDS - background_starts[$out])) s"
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log" && [ "$status" -eq 0 ]
}

# stop what is still running in the background when the script ends early
stop_background() {
  local pid
  for pid in "${background_pids[@]}"; do
    kill -- "-$pid" 2>/dev/null || true
  done
}
trap stop_background EXIT

mkdir -p build/ci

# start the top's mutants and the partition's function checks, which take longest
start_background build/ci/mutants_top 0-3 signoff/cxd_top.toml --only mutants -j 4
start_background build/ci/function_seg 4-6 signoff/cxd_seg.toml --only lock,design,bench,coverage,mutants -j 4

# check the testbench, its coverage, the design files and the lock at the top
step "function cxd_top" signoff_step build/ci/function_top signoff/cxd_top.toml --only lock,design,bench,coverage -j 4

# check the reference model
step "model self-test" /usr/bin/python3 tests/model/test_model.py

# build both levels at full size through detailed routing to GDS
step "flow cxd_seg" make gds-cxd_seg
step "flow cxd_top" make gds-cxd_top
step "clock transition" make check-clock-slew

# gate the routed levels on their macros, supplies, wires, constraints and slack
step "flow gate cxd_seg" make check-flow-cxd_seg
step "flow gate cxd_top" make check-flow-cxd_top
step "flow gate refuses a broken layout" make check-flow-bad

# prove the last netlist of each level equal to its RTL
step "equivalence" make equiv
step "equivalence refuses a changed gate" make equiv-bad

# build B0 by the ECO on both routed levels and hold it to its limits
step "B0 ECO" make b0
step "B0 clock transition" make check-clock-slew-b0
step "B0 ECO size" make check-eco-size-b0
step "B0 equivalence" make equiv-b0

# build C0 by the functional ECO on B0's top, prove it, and test its three corrections
step "C0 ECO" make gds-cxd_top_c0
step "C0 equivalence" make equiv-c0
step "C0 changes only the cones that feed the classifier" make check-eco-cone-c0
step "C0 cone check refuses an outside change" make check-eco-cone-bad
step "model self-test with the C0 rule" make test-model-c0
step "classifier interval test on C0" make test-classify
step "classifier interval test on A0, a listed miss" listed_miss test-classify-a0 make test-classify-a0
step "histogram clear at the epoch wrap on C0" make test-histogram-wrap
step "histogram clear at the epoch wrap on A0, a listed miss" listed_miss test-histogram-wrap-a0 make test-histogram-wrap-a0
step "CNT_MERGED low byte on C0" make test-merged-count
step "CNT_MERGED low byte on A0, a listed miss" listed_miss test-merged-count-a0 make test-merged-count-a0

# build D0 with its spares on both levels, prove it and measure the groups
step "D0 spares" make d0
step "D0 spare groups, mix and reach" make check-spares
step "D0 spare check refuses a missing group" make check-spares-bad
step "D0 stage size" make check-eco-size-d0
step "D0 equivalence" make equiv-d0

# build E0 with its threshold swaps on both levels, prove it and check the swaps
step "E0 swaps" make eco-e0
step "E0 stage size" make check-eco-size-e0
step "E0 stage size check refuses a wrong swap" make check-eco-size-e0-bad
step "E0 masters keep their footprints" make check-flavour-lef-e0
step "footprint check refuses a moved pin" make check-flavour-lef-bad
step "E0 spare groups and reach" make check-spares-e0
step "E0 equivalence" make equiv-e0

# build F0 by laying the corrected top out again around E0's partition, prove it and test its three corrections
step "F0 sources" make f0-source
step "function cxd_top_f0" signoff_step build/ci/function_top_f0 signoff/cxd_top_f0.toml --only lock,design,bench -j 4
step "model self-test with the F0 rules" make test-model-f0
step "merge of a wide pulse in every order on F0" make test-merge-order
step "merge of a wide pulse on C0, a listed miss" listed_miss test-merge-order-c0 make test-merge-order-c0
step "AXI write data with a read address on F0" make test-axi-order
step "AXI write data with a read address on C0, a listed miss" listed_miss test-axi-order-c0 make test-axi-order-c0
step "CNT_MERGED clear meeting a close on F0" make test-merged-clear
step "CNT_MERGED clear meeting a close on C0, a listed miss" listed_miss test-merged-clear-c0 make test-merged-clear-c0
step "C0's classifier and wrap tests on F0" make test-classify-f0 test-histogram-wrap-f0 test-merged-count-f0
step "F0 layout" make f0
step "F0 flow gate" make check-flow-cxd_top_f0
step "F0 equivalence" make equiv-f0
step "F0 scan shift" make check-scan-f0
step "F0 four-state reset" make check-xreset-f0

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
step "early cxd_top_f0" signoff_step build/ci/early_top_f0 signoff/cxd_top_f0.toml --early build/flow/cxd_top_f0_base/place.def

# judge the runs in the background
step "function cxd_seg" judge_background build/ci/function_seg
step "mutants cxd_top" judge_background build/ci/mutants_top

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
