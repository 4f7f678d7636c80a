#!/usr/bin/env bash
# Scan shift set-up for a stitched netlist: scan_shift.sh NETLIST TOP WORK [NETLIST...]
# Traces the chains and writes WORK/files.f and WORK/scan_dut.svh for tests/scan/ropc_scan_tb.sv.
# Further netlists are the partitions that the first one instantiates; PARTITION_LEFS and
# PARTITION_CHAINS ("master=chains.txt") describe them to the trace.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?usage: scan_shift.sh NETLIST TOP WORK [NETLIST...]}
top=${2:?top module}
work=${3:?work folder}
shift 3
kit=$(cd "${KIT_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}" && pwd)
for file in "$netlist" "$@"; do
  [ -f "$file" ] || { echo "scan_shift: no netlist $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# chain trace
SCAN_NETLIST=$netlist SCAN_TOP=$top SCAN_WORK=$work KIT_DIR=$kit SCAN_LEFS=${PARTITION_LEFS:-} \
  SCAN_PARTITIONS=${PARTITION_CHAINS:-} openroad -no_splash -exit "$root/scripts/scan_shift.tcl" \
  > "$work/trace.log" 2>&1
status=$?
grep '^scan_shift' "$work/trace.log"
if [ "$status" -ne 0 ] || ! grep -q '^scan_shift: chains traced' "$work/trace.log"; then
  echo "scan_shift $top: FAIL, chains or scan rules broken (log in $work/trace.log)"
  exit 1
fi

# Every flavour is simulated with the RVT models, which share the function. The kit's models
# serve the logic cells, and the project's own the flops and clock gates, whose outputs lag the
# clock so that zero-delay clock gates cannot race the data.
copies=()
for file in "$netlist" "$@"; do
  module=$(grep -m1 -oE '^module [A-Za-z_][A-Za-z0-9_$]*' "$file" | cut -d' ' -f2)
  copy=$work/netlist_${module:-$(basename "$file" .v)}.v
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$file" > "$copy"
  copies+=("$copy")
done
{
  for group in AO INVBUF OA SIMPLE; do
    ls "$kit"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v
  done
  echo "$root/tests/models/asap7_seq.v"
  echo "$root/sim/fakeram_256x64.v"
  echo "$root/sim/fakeram7_64x256.v"
  printf '%s\n' "${copies[@]}"
  echo "$root/tests/scan/ropc_scan_tb.sv"
} > "$work/files.f"
echo "scan_shift $top: bench set up in $work"
