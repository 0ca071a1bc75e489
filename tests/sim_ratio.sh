#!/usr/bin/env bash
# Reset handshake of the two reset controllers inside and outside the clock
# ratio range (interface specification, section "Clock ratio")
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/sim_ratio
mkdir -p "$work"

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module tb_reset_ratio \
  -Mdir "$work/obj" -o tb_reset_ratio tb/tb_reset_ratio.sv rtl/sync_cell.sv rtl/reset_ctrl.sv \
  >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# Just inside both ends of the derived range, then past the end of the range
# that the bench measures with every synchronizer at its slowest. A run that
# should fail must fail on the acknowledge check of the side that sets that
# end, and on nothing else.
failed=0
for run in "7.03 PASS" "10.19 PASS" "20.03 FAIL core" "0.53 FAIL ring"; do
  set -- $run
  period=$1
  expected=$2
  side=${3:-}
  log=$work/ring_$period.log
  "$work/obj/tb_reset_ratio" +ring_period_ns="$period" +sync_extra=1 >"$log" 2>&1 || true

  verdicts=$(grep -cE '^BENCH (PASS|FAIL)$' "$log" || true)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  taken=$(grep -c "^ERROR: .* $side side, offset .* took the acknowledge" "$log" || true)
  other=$(grep '^ERROR' "$log" | grep -vc "took the acknowledge" || true)

  if [ "$verdicts" -ne 1 ]; then
    result="FAIL clk_ring $period ns: $verdicts verdict lines"
  elif [ "$expected" = PASS ] && [ "$verdict" = "BENCH PASS" ]; then
    result="PASS clk_ring $period ns: BENCH PASS as expected"
  elif [ "$expected" = FAIL ] && [ "$verdict" = "BENCH FAIL" ] && [ "$taken" -gt 0 ] && [ "$other" -eq 0 ]; then
    result="PASS clk_ring $period ns: BENCH FAIL as expected, $side side took a leftover acknowledge"
  else
    result="FAIL clk_ring $period ns: expected BENCH $expected${side:+ on the $side side}, got ${verdict:-no verdict}"
  fi

  echo "$result"
  grep -E '^(core|ring) side:' "$log" | sed 's/^/  /'
  if [ "${result%% *}" = FAIL ]; then
    grep -m 5 -E '^ERROR|%Error' "$log" | sed 's/^/  /' || true
    failed=1
  fi
done
exit $failed
