#!/usr/bin/env bash
# Runs every sign-off step, even after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

# The whole sign-off run takes about half an hour on eight threads and reads
# only the layout, so it runs beside the project's own steps on the layout,
# which take one to four threads each and run one after another. Three
# chains wait for the sign-off run: the hand-off, whose manifest reads its
# report, with the read-back of the hand-off folder; the timing comparison,
# which reads its timing, with the bad-input case that reuses the
# comparison's mode views; and the power run at SS, on eight threads of its
# own. The chains run side by side, each on its own build folder.
layout_steps=(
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
# The kit's rules over the whole die: the flow's deck (on eight threads of
# its own) and the metal rule measurement, beside the sign-off run.
deck_steps=("metal-rules-cases" "check-metal-rules" "drc-full" "drc-full-bad")
handoff_steps=("handoff" "check-views" "check-views-bad")
compare_steps=("compare-timing" "compare-timing-bad")
power_steps=("power-ss")

logs=build/signoff/steps
mkdir -p "$logs"
rm -f "$logs"/*.verdict

# Every later step reads the layout, so a failed flow ends the run here.
start=$(date +%s)
if ! make --no-print-directory gds >"$logs/gds.log" 2>&1; then
  tail -n 40 "$logs/gds.log"
  echo "FAIL gds ($(( $(date +%s) - start )) s)"
  exit 1
fi
echo "PASS gds ($(( $(date +%s) - start )) s)"

# One step: its verdict goes to a file of its own, which the count reads.
run_step() {
  local step=$1 start verdict
  start=$(date +%s)
  if make --no-print-directory "$step" >"$logs/$step.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  echo "$verdict" >"$logs/$step.verdict"
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
}
run_chain() {
  local step
  for step in "$@"; do
    run_step "$step"
  done
}

signoff_start=$(date +%s)
make --no-print-directory signoff-run >"$logs/signoff-run.log" 2>&1 &
signoff_pid=$!
run_chain "${layout_steps[@]}" &
layout_pid=$!
run_chain "${deck_steps[@]}" &
deck_pid=$!

if wait "$signoff_pid"; then
  echo PASS >"$logs/signoff-run.verdict"
  echo "PASS signoff-run ($(( $(date +%s) - signoff_start )) s)"
else
  echo FAIL >"$logs/signoff-run.verdict"
  echo "FAIL signoff-run ($(( $(date +%s) - signoff_start )) s)"
fi
run_chain "${handoff_steps[@]}" &
handoff_pid=$!
run_chain "${compare_steps[@]}" &
compare_pid=$!
run_chain "${power_steps[@]}" &
power_pid=$!
wait "$layout_pid" "$deck_pid" "$handoff_pid" "$compare_pid" "$power_pid"

# The count: a step without a verdict file did not finish, and fails.
passed=1
failed=0
for step in "${layout_steps[@]}" "${deck_steps[@]}" signoff-run "${handoff_steps[@]}" "${compare_steps[@]}" "${power_steps[@]}"; do
  verdict=$(cat "$logs/$step.verdict" 2>/dev/null || echo MISSING)
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $step: $verdict, last lines of $logs/$step.log"
    tail -n 40 "$logs/$step.log" 2>/dev/null || echo "no log"
  fi
done

echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
