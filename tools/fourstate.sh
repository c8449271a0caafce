#!/bin/bash
# Four-state run of the RTL: fails if a control output of the top is unknown after reset.
# Usage: tools/fourstate.sh [RTL_DIR]   (RTL_DIR stands in for rtl/, for trying a changed copy)
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=build/fourstate
mkdir -p "$out"

python3 - "$rtl_dir" > "$out/files.f" <<'EOF'
import glob
import json
import sys

design = json.load(open("design.json"))
for name in design["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
for name in sorted(glob.glob("sim/*.v")):
    print(name)
for name in design["bench"]["files"]:
    print(name)
EOF

# The bench checks s_axis_tready, chan_req_ready, chan_rsp_valid and res_valid at every
# clk_core edge and reg_ack at every clk_reg edge after reset, and stops 400 cycles in.
poppy sim -f "$out/files.f" --top sandbank_srs_tb --timescale 1ns/1ps --seed 1 \
  +test=reads +stop_cycles=400 +period_ns=0.943 > "$out/sim.log" 2>&1
status=$?

verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/sim.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'ERROR' "$out/sim.log"; then
  grep -E 'ERROR|BENCH' "$out/sim.log" | head -20
  echo "fourstate: FAIL (simulator exit $status, see $out/sim.log)"
  exit 1
fi
echo "fourstate: PASS (no unknown control output in 400 cycles after reset)"
