#!/bin/bash
# Every bench run of a design's RTL in Poppy, with the writer's partner check bound in
# (tb/srs_partner_check.sv). A run passes when the bench reaches its closing line without its
# watchdog and the check's own closing line counts no job without a partner. The bench's
# verdict is printed beside it, and the bench check and the four-state runs judge it.
# Usage: tools/partner_bench.sh DESIGN_JSON OUT_DIR
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -ne 2 ]; then
  echo "usage: $0 DESIGN_JSON OUT_DIR" >&2
  exit 2
fi
design=$1
out=$2
check=tb/srs_partner_check.sv
jobs=${PARTNER_JOBS:-3}
rm -rf "$out" && mkdir -p "$out"

fail() {
  echo "partner check: FAIL ($1)"
  exit 1
}
[ -f "$design" ] || fail "no design file $design"
[ -f "$check" ] || fail "no check $check"

# File list
python3 - "$design" "$check" > "$out/files.f" <<'EOF' || fail "design file unreadable"
import glob
import json
import sys

design_file, check = sys.argv[1:]
design = json.load(open(design_file))
for name in design["files"]:
    print(name)
for name in sorted(glob.glob("sim/fake*.v")):
    print(name)
print("sim/ICGx1_ASAP7_75t_R.v")
for name in design["bench"]["files"]:
    print(name)
print(check)
EOF

python3 -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design" \
  > "$out/runs.txt" || fail "no bench runs in $design"
runs=$(wc -l < "$out/runs.txt")
[ "$runs" -gt 0 ] || fail "no bench runs in $design"

# The core clock is the design file's: the bench reads the first +period_ns it is given.
period=$(python3 -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0])' "$design") \
  || fail "no clk_core period in $design"

# Runs
run_one() {
  local index=$1
  local plusargs=$2
  local folder="$out/run$index"
  mkdir -p "$folder"
  echo "$plusargs" > "$folder/plusargs.txt"
  local start=$SECONDS
  # shellcheck disable=SC2086
  poppy sim -f "$out/files.f" --top sandbank_srs_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 \
    --cache "$folder/cache" -nospecify +period_ns=$period $plusargs > "$folder/sim.log" 2>&1
  echo "$? $((SECONDS - start))" > "$folder/status.txt"
}

index=0
while read -r plusargs; do
  index=$((index + 1))
  run_one "$index" "$plusargs" &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done < "$out/runs.txt"
wait

# Verdicts
# The closing line is printed by the check's final block, once per writer.
failed=0
odd_total=0
for index in $(seq 1 "$runs"); do
  folder="$out/run$index"
  plusargs=$(cat "$folder/plusargs.txt")
  read -r status seconds < "$folder/status.txt"
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$folder/sim.log" | tail -1)
  closing=$(grep -E '^PARTNER CHECK ' "$folder/sim.log")
  closings=$(grep -c -E '^PARTNER CHECK ' "$folder/sim.log")
  misses=$(grep -c 'partner check: .*odd-antenna job' "$folder/sim.log")
  counts=$(echo "$closing" | sed -n -E 's/.*: ([0-9]+) odd-antenna jobs, ([0-9]+) even-antenna jobs, ([0-9]+) resets, ([0-9]+) without a partner$/\1 \2 \3 \4/p')
  read -r odd even resets missing <<< "${counts:-x x x x}"
  if [ -z "$bench" ]; then
    verdict="no BENCH line"
  elif echo "$bench" | grep -q 'watchdog'; then
    verdict="cut short by the watchdog"
  elif [ "$closings" -ne 1 ] || [ "$odd" = x ]; then
    verdict="$closings closing lines of the check"
  elif [ "$misses" -ne 0 ] || [ "$missing" -ne 0 ]; then
    verdict="$missing jobs without a partner: $(grep -m1 'partner check: .*odd-antenna job' "$folder/sim.log")"
  elif [ "$status" -ne 0 ]; then
    verdict="simulator exit $status: $(grep -m1 -E 'ERROR|Error' "$folder/sim.log")"
  else
    verdict=""
  fi
  if [ -z "$verdict" ]; then
    odd_total=$((odd_total + odd))
    echo "PASS  $plusargs  (${seconds} s) $odd odd and $even even jobs, $resets resets; ${bench%% (*}"
  else
    failed=$((failed + 1))
    echo "FAIL  $plusargs  (${seconds} s) $verdict; ${bench:-no BENCH line}"
  fi
done

if [ "$failed" -ne 0 ]; then
  fail "$failed of $runs runs of $design, see $out"
fi
[ "$odd_total" -gt 0 ] || fail "no odd-antenna job in $runs runs of $design"
echo "partner check: PASS ($runs runs of $design, $odd_total odd-antenna jobs, each with its partner)"
