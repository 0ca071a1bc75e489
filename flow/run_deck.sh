#!/usr/bin/env bash
# Runs the flow's KLayout deck on a whole GDS.
#     run_deck.sh DECK GDS REPORT.lyrdb LOG
# Fails when KLayout fails or writes no report.
set -uo pipefail
deck=$1 gds=$2 report=$3 log=$4
test -f "$deck" || { echo "run_deck: no deck $deck"; exit 2; }
test -f "$gds" || { echo "run_deck: no GDS $gds"; exit 2; }
mkdir -p "$(dirname "$report")" "$(dirname "$log")"
rm -f "$report"
start=$(date +%s)
if ! klayout -b -r "$deck" -rd in_gds="$(realpath "$gds")" -rd report_file="$(realpath -m "$report")" >"$log" 2>&1; then
  tail -n 20 "$log"
  echo "run_deck: KLayout failed on $gds"
  exit 2
fi
test -s "$report" || { tail -n 20 "$log"; echo "run_deck: no report from $gds"; exit 2; }
echo "run_deck: $gds in $(( $(date +%s) - start )) s"
