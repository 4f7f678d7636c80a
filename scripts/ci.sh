#!/usr/bin/env bash
# Runs every CI step in order, keeps going after a failure, and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# The simulator's generated makefile can race on its precompiled header in a parallel build
# ("PCH files were found, but they were invalid"). Such a step runs once more, and says so.
build_race="PCH files were found, but they were invalid"

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local status=0
  "$@" >"$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] && grep -qs "$build_race" "$log"; then
    echo "RETRY $name: the simulator's build raced on its precompiled header"
    mv "$log" "$log.race"
    status=0
    "$@" >"$log" 2>&1 || status=$?
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# testbenches and mutants on the sources
step function-bank make function-bank
step function-slice make function-slice

# partition through global placement, equivalence, floorplan and placement checks with their bad cases
step flow-bank make flow-ci kit-bad

# own checks on the placed partition and the sources, each with its bad case
step slvt-bank make slvt-bank slvt-bad
step xcheck make xcheck-bank xcheck-slice xcheck-bad
step scan-shift-bank make scan-shift-bank scan-shift-bad
step bench-assertions make bench-assertions bench-assertions-bad

# constraints and taps on both levels
step early-bank make early-bank
step early-slice make early-slice

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
