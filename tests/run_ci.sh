#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  "model-test"
  "cases-check"
  "function"
  "bench-order"
  "sim-pipes"
  "sim-ratio"
  "metal-rules-cases"
  "global_place"
  "check-floorplan"
  "check-floorplan-bad"
  "signoff-early"
)

passed=0
failed=0
mkdir -p build/ci
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
  if [ "$verdict" = FAIL ]; then
    tail -n 40 "build/ci/$step.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
