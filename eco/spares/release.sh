#!/usr/bin/env bash
# Release run of 1.2 from an empty build folder: releases 1.0 and 1.1
# rebuilt and signed off on the way, release 1.2 built on 1.1's routed
# database and signed off, with a count at the end.
#
# The three layouts form one chain (1.0, then the 1.1 ECO on its routed
# database, then the 1.2 ECO on 1.1's), and that chain sets the run's
# length. Each sign-off run reads a finished layout only, so it starts as
# soon as its layout exists and runs beside the chain at a lower priority.
# Thread counts stay as pinned, so every result is that of a run alone.
# Memory allows one detailed route beside one sign-off run, or two sign-off
# runs with their own steps; the order below keeps to that.
#
#   chain      platform, gds-1.0, gds-1.1, gds-1.2, release-1.2
#   beside     synth-1.1, synth-1.2 (during gds-1.0)
#              release-1.0 (make signoff, after gds-1.0)
#              release-1.1-bars (1.1 --release, after gds-1.1)
#              release-1.2-bars (1.2 --release, after release-1.1-bars)
#              metal trial (after release-1.2-bars)
#
# Release 1.2's figures are those recorded by flow run 12, so its --release
# run compares this rebuild with them; of the runs here only the metal-only
# trial records (make metal-signoff does by default), which rewrites its own
# rows of runs/signoff.csv. Release 1.1's own steps (make eco-signoff) are not part
# of the run: its --release run is its whole sign-off run with the release
# bars.
set -uo pipefail
cd "$(dirname "$0")/../.."

logs=build/signoff/release_1_2
mkdir -p "$logs"
results=$logs/results.txt
: >"$results"

# run NAME COMMAND...: output to NAME.log, one result line with its time
run() {
  local name=$1 start status verdict
  shift
  start=$(date +%s)
  echo "START $name $(date -u +%H:%M:%S)" >>"$logs/times.txt"
  "$@" >"$logs/$name.log" 2>&1
  status=$?
  verdict=PASS
  [ "$status" -eq 0 ] || verdict=FAIL
  echo "$verdict $name ($(( $(date +%s) - start )) s)" | tee -a "$results"
  echo "END $name $(date -u +%H:%M:%S) $verdict" >>"$logs/times.txt"
  [ "$verdict" = PASS ] || tail -n 40 "$logs/$name.log"
  return "$status"
}
low() { nice -n 10 "$@"; }
summary() {
  local passed failed
  passed=$(grep -c '^PASS ' "$results")
  failed=$(grep -c '^FAIL ' "$results")
  grep -H "^SIGNOFF " "$logs"/*.log build/signoff/*.log 2>/dev/null
  echo "release run 1.2: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
stop() {
  wait
  summary
  exit 1
}
MAKE_QUIET=(make --no-print-directory)

run platform "${MAKE_QUIET[@]}" platform || stop
# The 1.1 and 1.2 netlists for equivalence, from their patched sources
run synth-1.1 low "${MAKE_QUIET[@]}" eco-src eco-synth &
synth_11=$!
run synth-1.2 low "${MAKE_QUIET[@]}" spares-src spares-synth &
synth_12=$!

run gds-1.0 "${MAKE_QUIET[@]}" gds || stop
# Release 1.0: make signoff (sign-off run and every own step)
run release-1.0 low "${MAKE_QUIET[@]}" signoff &

wait "$synth_11"
run gds-1.1 "${MAKE_QUIET[@]}" eco-gds || stop
run release-1.1-bars low signoff run signoff/timewarp_eco.toml --release -j 8 \
  --out build/signoff/eco_release &
bars_11=$!

wait "$synth_12"
run gds-1.2 "${MAKE_QUIET[@]}" spares-gds || stop
run release-1.2 eco/spares/run_signoff.sh &
release_12=$!

wait "$bars_11"
run release-1.2-bars low signoff run signoff/timewarp_spares.toml --release -j 8 \
  --out build/signoff/spares_release

# The metal-only trial is no release: its verdict is reported, not counted.
start=$(date +%s)
if low "${MAKE_QUIET[@]}" metal-signoff >"$logs/metal-trial.log" 2>&1; then
  echo "trial metal-signoff: SIGNOFF PASS ($(( $(date +%s) - start )) s)"
else
  echo "trial metal-signoff: not signed off ($(( $(date +%s) - start )) s), see $logs/metal-trial.log"
fi

wait
summary
