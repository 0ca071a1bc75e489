#!/usr/bin/env bash
# Release 1.1: every sign-off step on the ECO's database, even after a
# failure, and a count at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

# The whole sign-off run reads only the layout and the sources, so it runs
# beside the own steps. The hand-off comes after it, since its manifest
# reads the run's report.
steps=(
  "eco-check-rules"
  "eco-check-rules-bad"
  "eco-check-clock"
  "eco-check-floorplan"
  "eco-check-scan-enable"
  "eco-scan-sim"
  "eco-fourstate"
  "eco-mutants"
  "eco-image"
)
after_signoff=(
  "eco-handoff"
  "eco-check-views"
  "eco-check-views-bad"
)

logs=build/signoff/eco_steps
mkdir -p "$logs"

# Every later step reads the layout, so a failed flow ends the run here. The
# ECO starts from the routed database of release 1.0, which make builds
# first where it is missing.
start=$(date +%s)
if ! make --no-print-directory eco-gds eco-synth eco-src >"$logs/gds.log" 2>&1; then
  tail -n 40 "$logs/gds.log"
  echo "FAIL eco-gds ($(( $(date +%s) - start )) s)"
  exit 1
fi
echo "PASS eco-gds ($(( $(date +%s) - start )) s)"

passed=1
failed=0
signoff_start=$(date +%s)
make --no-print-directory eco-signoff-run >"$logs/eco-signoff-run.log" 2>&1 &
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
  echo "PASS eco-signoff-run ($(( $(date +%s) - signoff_start )) s)"
else
  failed=$((failed + 1))
  echo "FAIL eco-signoff-run ($(( $(date +%s) - signoff_start )) s)"
  tail -n 40 "$logs/eco-signoff-run.log"
fi
for step in "${after_signoff[@]}"; do
  run_step "$step"
done

echo "release 1.1 sign-off steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
