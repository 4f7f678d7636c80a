#!/usr/bin/env bash
# Bank testbench on a copy of the RTL built with BLEND_PIXELS = 2 (run outside CI)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${1:-$root/build/checks/bp2}
threads=${THREADS:-2}
design=designs/ropc_bank.json

# copy with the new default
rm -rf "$work"
mkdir -p "$work/rtl"
for file in $(jq -r '.files[]' "$design"); do
  cp "$file" "$work/rtl/"
done
sed -i -E 's/^(\s*parameter int BLEND_PIXELS = )4\b/\12/' "$work/rtl/ropc_bank.sv"
if ! grep -qE '^\s*parameter int BLEND_PIXELS = 2\b' "$work/rtl/ropc_bank.sv"; then
  echo "blend_pixels2: no default of BLEND_PIXELS found in ropc_bank.sv"
  exit 1
fi

# elaborate and build
sources=()
for file in $(jq -r '.files[]' "$design"); do
  sources+=("$work/rtl/$(basename "$file")")
done
bench_files=$(jq -r '.bench.files[]' "$design")
bench_top=$(jq -r '.bench.top' "$design")
seconds=$(jq -r '.bench.seconds' "$design")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module "$bench_top" --Mdir "$work/obj" -o bench \
  tests/models/icg_cell.v sim/fakeram_256x64.v "${sources[@]}" $bench_files \
  > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -20 "$work/build.log"
  echo "blend_pixels2: the build at BLEND_PIXELS = 2 failed"
  exit 1
fi
echo "blend_pixels2: built $bench_top with BLEND_PIXELS = 2"

# every bench run; a run without a verdict line did not run
incomplete=0
while read -r args; do
  name=$(echo "$args" | sed -E 's/\+test=([^ ]*).*/\1/')
  log="$work/$name.log"
  # shellcheck disable=SC2086
  timeout "$((seconds * 3))" "$work/obj/bench" $args > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    verdict="NO VERDICT (exit $status)"
    incomplete=1
  fi
  echo "RUN $args: $verdict"
  grep '^FIGURE' "$log" | sed 's/^/  /'

  # kinds of error, with cycle numbers and counts folded
  grep -iE '^(%?error|.*\$error)' "$log" | sed -E 's/^(ERROR|%Error)[^:]*: *//; s/[0-9]+/N/g' \
    | sort | uniq -c | sed 's/^ */  errors: /'
done < <(jq -r '.bench.plusargs[]' "$design")

[ "$incomplete" -eq 0 ]
