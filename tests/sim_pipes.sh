#!/usr/bin/env bash
# The bench's workload at another legal PIPES value. The bench keeps the
# design's parameters, so the top is copied with a new default.
set -euo pipefail
cd "$(dirname "$0")/.."

pipes=${1:?usage: sim_pipes.sh PIPES}
work=build/sim_pipes$pipes
mkdir -p "$work"

sed -E "s/(parameter +int +PIPES += *)[0-9]+/\1$pipes/" rtl/timewarp.sv >"$work/timewarp.sv"
grep -Eq "parameter +int +PIPES += *$pipes\b" "$work/timewarp.sv" || { echo "sim_pipes: PIPES default not found"; exit 1; }

rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("/timewarp.sv")))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module timewarp_tb \
  -Mdir "$work/obj" -o timewarp_tb $bench $rtl "$work/timewarp.sv" sim/ICGx2_ASAP7_75t_SL.sv >"$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/timewarp_tb" +test=workload +period_ns=1 | tee "$work/workload.log" | tail -5
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$work/workload.log" | tail -1)
[ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$work/workload.log" \
  || { echo "sim_pipes: workload failed at PIPES=$pipes"; exit 1; }
figure=$(awk '/^FIGURE sustained_pixels_per_clock/ {print $3}' "$work/workload.log")
[ -n "$figure" ] || { echo "sim_pipes: no throughput figure"; exit 1; }
python3 -c "import sys; sys.exit(0 if float('$figure') >= 1.8 else 1)" \
  || { echo "sim_pipes: $figure pixels per clock at PIPES=$pipes, below 1.8"; exit 1; }
echo "sim_pipes: PIPES=$pipes workload $figure pixels per clock"
