#!/usr/bin/env bash
# Release 1.2: every sign-off step on the ECO's database, even after a
# failure, and a count at the end.
set -uo pipefail
cd "$(dirname "$0")/../.."

# The whole sign-off run reads only the layout and the sources, so it runs
# beside the own steps. The hand-off, the timing comparison and the power
# run at SS read the run's report or take eight threads, so they come after.
steps=(
  "spares-check-rules"
  "spares-check-rules-bad"
  "spares-check-clock"
  "spares-check-floorplan"
  "spares-check-scan-enable"
  "spares-scan-sim"
  "spares-fourstate"
  "check-spares"
  "check-spares-bad"
  "spares-check-unclocked"
  "spares-check-unclocked-bad"
  "spares-check-clock-tree"
  "spares-check-clock-tree-bad"
  "spares-timing"
  "spares-timing-bad"
  "spares-mutants"
  "spares-bench-order"
  "spares-image"
)
after_signoff=(
  "spares-handoff"
  "spares-check-views"
  "spares-check-views-bad"
  "spares-compare-timing"
  "spares-power-ss"
)

logs=build/signoff/spares_steps
mkdir -p "$logs"

# Every later step reads the layout, so a failed flow ends the run here.
# The ECO starts from the routed database of release 1.1, which make builds
# first, with release 1.0's, where it is missing.
start=$(date +%s)
if ! make --no-print-directory spares-gds spares-synth spares-src >"$logs/gds.log" 2>&1; then
  tail -n 40 "$logs/gds.log"
  echo "FAIL spares-gds ($(( $(date +%s) - start )) s)"
  exit 1
fi
echo "PASS spares-gds ($(( $(date +%s) - start )) s)"

passed=1
failed=0
signoff_start=$(date +%s)
make --no-print-directory spares-signoff-run >"$logs/spares-signoff-run.log" 2>&1 &
signoff_pid=$!
run_step() {
  local step=$1 start verdict
  start=$(date +%s)
  if make --no-print-directory "$step" >"$logs/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
  if [ "$verdict" = FAIL ]; then
    tail -n 40 "$logs/$step.log"
  fi
}
for step in "${steps[@]}"; do
  run_step "$step"
done

if wait "$signoff_pid"; then
  passed=$((passed + 1))
  echo "PASS spares-signoff-run ($(( $(date +%s) - signoff_start )) s)"
else
  failed=$((failed + 1))
  echo "FAIL spares-signoff-run ($(( $(date +%s) - signoff_start )) s)"
  tail -n 40 "$logs/spares-signoff-run.log"
fi
for step in "${after_signoff[@]}"; do
  run_step "$step"
done

echo "release 1.2 sign-off steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
