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

# The 32-queue configuration's function check runs beside the released
# one's. Its mutants are left to its release run, to keep within the time.
# Its design files read the RTL under the derivative's module names, which
# make writes first.
check names-q32 make CONFIG=q32 names
signoff run signoff/kinsale_tsu_q32.toml --only lock,design,bench,coverage \
  --out build/ci/signoff_top_q32_function -j 4 > "$log_dir/top-function-q32.run" 2>&1 &
derivative_function=$!

# Function: sources, testbench, mutants and coverage at the top level
check top-function signoff run signoff/kinsale_tsu.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_top_function -j 8
check top-function-q32 waited "$derivative_function" "$log_dir/top-function-q32.run"
check bank-lock-q32 signoff run signoff/sched_bank_q32.toml --only lock,design \
  --out build/ci/signoff_bank_q32_lock
check bank-lock signoff run signoff/sched_bank.toml --only lock,design \
  --out build/ci/signoff_bank_lock

# The 32-queue bank through placement, its proof and its early check, beside
# the released levels' flow below. The derivative's top level is left to
# its release run.
derivative_flow() {
  make CONFIG=q32 bank-place && make CONFIG=q32 bank-equiv && make CONFIG=q32 bank-early
}
derivative_flow > "$log_dir/bank-flow-q32.run" 2>&1 &
derivative_bank=$!

# Bank flow through placement, with the gate on unconstrained endpoints,
# unmatched constraints, illegal macros and unconnected supplies
check bank-place make bank-place
check bank-equiv make bank-equiv
check bank-equiv-fault make bank-equiv-fault
check check-floorplan make check-floorplan
check bank-early make bank-early

# Top level on the bank's views: synthesis, placement and early constraint check
check bank-views make bank-views
check top-pin-check make top-pin-check
check top-early make top-early
check bank-flow-q32 waited "$derivative_bank" "$log_dir/bank-flow-q32.run"

echo
[ -n "$failures" ] && echo "failed:$failures"
[ "$misses" -gt 0 ] && echo "$misses listed misses (signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
