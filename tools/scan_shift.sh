#!/bin/bash
# Scan shift run of a stitched netlist in Poppy, four-state, from the kit's cell models.
# Usage: tools/scan_shift.sh NETLIST CHAIN_REPORT   (work folder: $SCAN_SHIFT_WORK, default build/scan_shift)
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST CHAIN_REPORT" >&2
  exit 2
fi
netlist=$(realpath "$1")
report=$(realpath "$2")
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
  echo "scan shift: FAIL ($1)"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $1"
[ -f "$report" ] || fail "no chain report $2"

plusargs=$(python3 "$root/tests/scan/chain_lengths.py" "$report") || fail "chain report unreadable"
chains=$(echo "$plusargs" | grep -o '+chain_length_' | wc -l)

# Cell models
# The kit's models come in RVT only. LVT and SLVT cells have the same function, so the
# run-time copy of the netlist names the RVT twin of each.
sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)( )/\1R\3/' "$netlist" > "$work/netlist.v"
{
  for group in AO INVBUF OA SIMPLE; do
    ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v
  done
  ls "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v
  # The project's clock gate model stands in for the kit's only in RTL runs.
  ls "$root"/sim/fake*.v
  echo "$work/netlist.v"
  echo "$root/tests/scan/scan_shift_tb.sv"
} > "$work/files.f"
[ "$(wc -l < "$work/files.f")" -ge 9 ] || fail "cell models missing under $cells"

# Shift
poppy sim -f "$work/files.f" --top scan_shift_tb --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify --seed 1 \
  $plusargs > "$work/sim.log" 2>&1
status=$?

grep -E '^scan chain [0-9]+ ' "$work/sim.log"
passed=$(grep -cE '^scan chain [0-9]+ .*: PASS' "$work/sim.log")
if [ $status -ne 0 ] || [ "$passed" -ne "$chains" ] || ! grep -q '^SCAN SHIFT PASS' "$work/sim.log"; then
  grep -E 'ERROR|Error|error|FAIL' "$work/sim.log" | grep -v '^scan chain' | head -10
  fail "simulator exit $status, $passed of $chains chains shift, see $work/sim.log"
fi
echo "scan shift: PASS ($chains chains, see $work/sim.log)"
