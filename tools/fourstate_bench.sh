#!/bin/bash
# Every bench run of a design, to its end, in Poppy's four-state mode: of the RTL, or of a
# final netlist with the kit's cell models. A run passes only if the bench prints BENCH PASS
# and no ERROR; the simulator exits 0 on a bench failure, so its exit code alone says little.
# Usage: tools/fourstate_bench.sh DESIGN_JSON OUT_DIR [NETLIST]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 DESIGN_JSON OUT_DIR [NETLIST]" >&2
  exit 2
fi
design=$1
out=$2
netlist=${3:-}
jobs=${FOURSTATE_JOBS:-4}
rm -rf "$out" && mkdir -p "$out"

fail() {
  echo "fourstate bench: FAIL ($1)"
  exit 1
}
[ -f "$design" ] || fail "no design file $design"

# File list
# A netlist takes the place of the design's RTL. The kit's models come in RVT only, and the
# LVT and SLVT cells have the same function, so the run-time copy names the RVT twin of each.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)( )/\1R\3/' "$netlist" > "$out/netlist.v"
  {
    for group in AO INVBUF OA SIMPLE SEQ; do
      ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v || exit 1
    done
  } > "$out/cells.f" || fail "cell models missing under $cells"
fi

python3 - "$design" "$out" "$netlist" > "$out/files.f" <<'EOF' || fail "design file unreadable"
import glob
import json
import sys

design_file, out, netlist = sys.argv[1:]
design = json.load(open(design_file))
if netlist:
    print(open(f"{out}/cells.f").read().strip())
    print(f"{out}/netlist.v")
else:
    for name in design["files"]:
        print(name)
for name in sorted(glob.glob("sim/fake*.v")):
    print(name)
if not netlist:
    print("sim/ICGx1_ASAP7_75t_R.v")
for name in design["bench"]["files"]:
    print(name)
EOF

python3 -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design" \
  > "$out/runs.txt" || fail "no bench runs in $design"
runs=$(wc -l < "$out/runs.txt")
[ "$runs" -gt 0 ] || fail "no bench runs in $design"

# The core clock is the design file's: the bench reads the first +period_ns it is given.
period=$(python3 -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0])' "$design") \
  || fail "no clk_core period in $design"

# Runs
# Each run gets its own folder; the bench reads its cases from tests/cases in the project.
run_one() {
  local index=$1
  local plusargs=$2
  local folder="$out/run$index"
  mkdir -p "$folder"
  echo "$plusargs" > "$folder/plusargs.txt"
  local start=$SECONDS
  # shellcheck disable=SC2086
  poppy sim -f "$out/files.f" --top sandbank_srs_tb --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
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
failed=0
for index in $(seq 1 "$runs"); do
  folder="$out/run$index"
  plusargs=$(cat "$folder/plusargs.txt")
  read -r status seconds < "$folder/status.txt"
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$folder/sim.log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'ERROR' "$folder/sim.log"; then
    echo "PASS  $plusargs  (${seconds} s)"
  else
    failed=$((failed + 1))
    first=$(grep -m1 -E 'ERROR|Error' "$folder/sim.log")
    echo "FAIL  $plusargs  (${seconds} s, exit $status) ${verdict:-no BENCH line}: ${first}"
  fi
done

what=${netlist:-$design}
if [ "$failed" -ne 0 ]; then
  fail "$failed of $runs runs of $what, see $out"
fi
echo "fourstate bench: PASS ($runs runs of $what to their end)"
