#!/usr/bin/env bash
# Release run of 1.2 from an empty build folder: every release signed off
# in turn, with a count at the end.
set -uo pipefail
cd "$(dirname "$0")/../.."

logs=build/signoff/release_1_2
mkdir -p "$logs"
passed=0
failed=0
run() {
  local name=$1 start
  shift
  start=$(date +%s)
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -n 40 "$logs/$name.log"
  fi
}

# Release 1.0, then 1.1 on its database and against its recorded figures
run release-1.0 flow/run_signoff.sh
run release-1.1 eco/run_signoff.sh
run release-1.1-bars signoff run signoff/timewarp_eco.toml --release -j 8 --out build/signoff/eco_release

# Release 1.2, recorded, then with the release bars
run release-1.2 env SPARES_SIGNOFF_RECORD=--record eco/spares/run_signoff.sh
run release-1.2-bars signoff run signoff/timewarp_spares.toml --release -j 8 --out build/signoff/spares_release

# The metal-only trial is no release: its verdict is reported, not counted.
if make --no-print-directory metal-signoff >"$logs/metal-trial.log" 2>&1; then
  echo "trial metal-signoff: SIGNOFF PASS"
else
  echo "trial metal-signoff: not signed off, see $logs/metal-trial.log"
fi

echo "release run 1.2: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
