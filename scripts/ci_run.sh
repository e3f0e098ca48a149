#!/usr/bin/env bash
# ============================================================================
# ci_run.sh
# CI steps in two parallel waves, with a summary
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Each step runs in the background with its own log
run_wave() {
  local pids=() names=()
  for step in "$@"; do
    name=${step%% *}
    make --no-print-directory $step > build/ci/$name.log 2>&1 &
    pids+=($!)
    names+=("$name")
  done
  for index in "${!pids[@]}"; do
    if wait "${pids[$index]}"; then
      echo "PASS  ${names[$index]}"
      passed=$((passed + 1))
    else
      echo "FAIL  ${names[$index]}"
      tail -n 25 "build/ci/${names[$index]}.log"
      failed=$((failed + 1))
      failures+=("${names[$index]}")
    fi
  done
}

# ----------------------------------------------------------------------------
# Wave 1: function checks beside synthesis and placement
# ----------------------------------------------------------------------------
run_wave "function-top THREADS=3" "function-slice THREADS=3" "function-lookup THREADS=3" \
  "flow-ci FLOW_THREADS=4"

# ----------------------------------------------------------------------------
# Wave 2: early constraint checks and the floorplan check
# ----------------------------------------------------------------------------
run_wave early-slice early-lookup early-top check-floorplan check-floorplan-negative

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
