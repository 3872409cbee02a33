#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh                    Checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
misses=0
failures=""

check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  elif listed "$name"; then
    misses=$((misses + 1))
    echo "    FAILED in $((SECONDS - start)) s, a listed miss: $(listed "$name")"
    tail -5 "$log_dir/$name.log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "    FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# A project check listed in signoff/pending (a key without a colon) still
# runs and prints its failure, but does not fail the landing.
listed() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

# A check started in the background is judged when it is waited for
waited() {
  local pid=$1 log=$2 status=0
  wait "$pid" || status=$?
  cat "$log"
  return $status
}

# A step of the background chain below leaves its log and its exit status,
# and check() judges it later through replay().
run_step() {
  local name=$1 start=$SECONDS status=0
  shift
  "$@" > "$log_dir/$name.chain.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$log_dir/$name.status"
}

chain_done=""
replay() {
  local name=$1 status took
  if [ -z "$chain_done" ]; then
    wait "$chain" || true
    chain_done=1
  fi
  if [ ! -f "$log_dir/$name.status" ]; then
    echo "$name did not run in the background chain"
    return 1
  fi
  cat "$log_dir/$name.chain.log"
  read -r status took < "$log_dir/$name.status"
  echo "ran in the background chain in $took s"
  return "$status"
}

# The 32-queue configuration's function check runs beside the released
# one's. Its mutants are left to its release run, to keep within the time.
# Its design files read the RTL under the derivative's module names, which
# make writes first.
check names-q32 make CONFIG=q32 names
signoff run signoff/kinsale_tsu_q32.toml --only lock,design,bench,coverage \
  --out build/ci/signoff_top_q32_function -j 4 > "$log_dir/top-function-q32.run" 2>&1 &
derivative_function=$!

# The flow's steps run one after another in the background while the
# function checks run, since the mutants take the longest: the bank through
# placement, with the gate on unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies; the top level on
# the bank's views through synthesis, placement and its early constraint
# check; then the 32-queue bank through placement, its proof and its early
# check. The derivative's top level is left to its release run.
derivative_flow() {
  make CONFIG=q32 bank-place && make CONFIG=q32 bank-equiv && make CONFIG=q32 bank-early
}
flow_chain() {
  run_step bank-place make bank-place
  run_step bank-equiv make bank-equiv
  run_step bank-equiv-fault make bank-equiv-fault
  run_step check-floorplan make check-floorplan
  run_step bank-early make bank-early
  run_step bank-views make bank-views
  run_step top-pin-check make top-pin-check
  run_step top-early make top-early
  run_step bank-flow-q32 derivative_flow
}
flow_chain &
chain=$!

# Function: sources, testbench, mutants and coverage at the top level
check top-function signoff run signoff/kinsale_tsu.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_top_function -j 8
check top-function-q32 waited "$derivative_function" "$log_dir/top-function-q32.run"
check bank-lock-q32 signoff run signoff/sched_bank_q32.toml --only lock,design \
  --out build/ci/signoff_bank_q32_lock
check bank-lock signoff run signoff/sched_bank.toml --only lock,design \
  --out build/ci/signoff_bank_lock

for step in bank-place bank-equiv bank-equiv-fault check-floorplan bank-early \
            bank-views top-pin-check top-early bank-flow-q32; do
  check "$step" replay "$step"
done

echo
[ -n "$failures" ] && echo "failed:$failures"
[ "$misses" -gt 0 ] && echo "$misses listed misses (signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
