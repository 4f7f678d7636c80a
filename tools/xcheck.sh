#!/usr/bin/env bash
# Four-state reset check of one level in poppy: tools/xcheck.sh bank|slice
# XCHECK_NETLIST replaces the level's RTL by netlists (the slice's and the bank's), XCHECK_SOURCES
# by any other list of files, and XCHECK_WORK moves the work folder.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${1:?usage: xcheck.sh bank|slice}
case $level in
  bank) design=designs/ropc_bank.json ;;
  slice) design=design.json ;;
  *) echo "xcheck: no level $level"; exit 1 ;;
esac
top=ropc_${level}_xcheck_tb
bench=tests/xcheck/$top.sv
work=${XCHECK_WORK:-$root/build/checks/xcheck/$level}
seed=${XCHECK_SEED:-1}
kit=$(cd "${KIT_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}" && pwd)
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# sources
sources=()
options=()
if [ -n "${XCHECK_NETLIST:-}" ]; then
  # Every flavour is simulated with the RVT models, which share the function: the kit's for the
  # logic cells, the project's own for flops and clock gates.
  for netlist in $XCHECK_NETLIST; do
    [ -f "$netlist" ] || { echo "xcheck: no netlist $netlist"; exit 1; }
    module=$(grep -m1 -oE '^module [A-Za-z_][A-Za-z0-9_$]*' "$netlist" | cut -d' ' -f2)
    copy=$work/netlist_${module:-$(basename "$netlist" .v)}.v
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
    sources+=("$copy")
  done
  for group in AO INVBUF OA SIMPLE; do
    sources+=("$kit"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v)
  done
  sources+=(tests/models/asap7_seq.v)
  options+=(-nospecify)
elif [ -n "${XCHECK_SOURCES:-}" ]; then
  sources=($XCHECK_SOURCES tests/models/icg_cell.v)
else
  sources=($(jq -r '.files[]' "$design") tests/models/icg_cell.v)
fi
for model in sim/fakeram_256x64.v sim/fakeram7_64x256.v; do
  sources+=("$model")
done
[ -f "$bench" ] || { echo "xcheck: no bench $bench"; exit 1; }
printf '%s\n' "${sources[@]}" "$bench" > "$work/files.f"

# four-state run
poppy sim -f "$work/files.f" --top "$top" --seed "$seed" --threads 2 --build-threads 2 \
  --cache "$work/cache" "${options[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E 'XCHECK|xcheck:' "$work/sim.log"
last=$(grep -v '^\s*$' "$work/sim.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  tail -15 "$work/sim.log"
  echo "xcheck $level: FAIL (exit $status), log in $work/sim.log"
  exit 1
fi
echo "xcheck $level: PASS, no control output unknown after reset"
