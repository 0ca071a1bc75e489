#!/usr/bin/env bash
# Every bench run of design.json with the buffer hand-over check bound into
# the top. Sign-off's bench may not look inside the design, so the check is
# built here, outside it. Files given after the output folder replace the
# design files of the same name, for scratch copies.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:?usage: run_buffer_order.sh OUTPUT_DIR [REPLACEMENT.sv ...]}
shift
mkdir -p "$work"
rm -f "$work"/run.*.log

rtl=$(python3 - "$@" <<'EOF'
import json, os, sys
replace = {os.path.basename(path): path for path in sys.argv[1:]}
files = json.load(open("design.json"))["files"]
missing = set(replace) - {os.path.basename(path) for path in files}
if missing:
    sys.exit(f"run_buffer_order: no design file named {', '.join(sorted(missing))}")
print(" ".join(replace.get(os.path.basename(path), path) for path in files))
EOF
)
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module timewarp_tb \
  -Mdir "$work/obj" -o timewarp_tb $bench tb/tb_buffer_order.sv $rtl sim/ICGx2_ASAP7_75t_SL.sv \
  >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# Runs, four at a time
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
  | xargs -P 4 -I{} sh -c 'name=$(echo "{}" | tr -d "+" | tr " " ","); timeout 300 '"$work"'/obj/timewarp_tb {} +period_ns='"$period"' >'"$work"'/run.$name.log 2>&1 || true'

# Verdicts
failed=0
for log in "$work"/run.*.log; do
  name=${log#"$work"/run.}
  name=${name%.log}
  summary=$(grep -E '^BUFFER ORDER ' "$log" | tail -1 || true)
  handovers=$(echo "$summary" | awk '{print $3}')
  if ! grep -qx 'BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL $name: $(grep -m 3 -E '^ERROR|BENCH FAIL|%Error' "$log" | tr '\n' ' ')"
    failed=$((failed + 1))
  elif [ -z "$summary" ] || [ "${handovers:-0}" -eq 0 ]; then
    echo "FAIL $name: the check saw no buffer hand-over"
    failed=$((failed + 1))
  else
    echo "PASS $name: ${summary#BUFFER ORDER }"
  fi
done

count=$(ls "$work"/run.*.log | wc -l)
expected=$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "$count" -ne "$expected" ]; then
  echo "run_buffer_order: $count logs for $expected runs"
  exit 1
fi
echo "run_buffer_order: $((count - failed)) of $count runs passed"
[ "$failed" -eq 0 ]
