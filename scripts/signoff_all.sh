#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Every level to GDS, sign-off runs and own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
threads=${THREADS:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "[signoff] $name"
  if "$@" > build/signoff_all/$name.log 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name"
    tail -n 25 build/signoff_all/$name.log
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Layout of every level
# ----------------------------------------------------------------------------
step flow make --no-print-directory flow-all THREADS=$threads
step handoff make --no-print-directory handoff THREADS=$threads

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
for level in slice lookup top; do
  step signoff-$level make --no-print-directory signoff-$level THREADS=$threads
  grep -h '^SIGNOFF' build/signoff_all/signoff-$level.log
done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
step scan-sim make --no-print-directory scan-sim-all STAGE=6_final
step xsim make --no-print-directory xsim
step xsim-inject make --no-print-directory xsim-inject
step check-vt make --no-print-directory check-vt
step check-channels make --no-print-directory check-channels
step check-clock-tree make --no-print-directory check-clock-tree
step check-flat-timing make --no-print-directory check-flat-timing
step checks-negative make --no-print-directory -k checks-negative

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
