#!/usr/bin/env bash
# Runs every sign-off step, even after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

# The whole sign-off run takes about half an hour on eight threads and reads
# only the layout, so it runs beside the project's own steps, which take
# one to four threads each. The timing comparison reads the sign-off run's
# timing, so it comes after it, and the power run at SS takes eight threads
# of its own. The hand-off's manifest reads the sign-off run's report, so
# the hand-off also waits for it.
steps=(
  "check-rules"
  "check-rules-bad"
  "check-clock"
  "check-clock-bad"
  "check-scan-enable"
  "check-scan-enable-bad"
  "check-floorplan"
  "scan-sim"
  "scan-sim-cut"
  "fourstate"
  "fourstate-cut"
  "route-image"
  "trunk-image"
  "clock-corners"
)
after_signoff=(
  "handoff"
  "check-views"
  "check-views-bad"
  "compare-timing"
  "compare-timing-bad"
  "power-ss"
)

logs=build/signoff/steps
mkdir -p "$logs"

# Every later step reads the layout, so a failed flow ends the run here.
start=$(date +%s)
if ! make --no-print-directory gds >"$logs/gds.log" 2>&1; then
  tail -n 40 "$logs/gds.log"
  echo "FAIL gds ($(( $(date +%s) - start )) s)"
  exit 1
fi
echo "PASS gds ($(( $(date +%s) - start )) s)"

passed=1
failed=0
signoff_start=$(date +%s)
make --no-print-directory signoff-run >"$logs/signoff-run.log" 2>&1 &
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
  echo "PASS signoff-run ($(( $(date +%s) - signoff_start )) s)"
else
  failed=$((failed + 1))
  echo "FAIL signoff-run ($(( $(date +%s) - signoff_start )) s)"
  tail -n 40 "$logs/signoff-run.log"
fi
for step in "${after_signoff[@]}"; do
  run_step "$step"
done

echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
