#!/usr/bin/env bash
# Copy the ASAP7 platform into the build folder without the withdrawn SRAM shape
set -euo pipefail

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
source_dir="$FLOW_HOME/platforms/asap7"
target="${1:?usage: kit_setup.sh TARGET_DIR}"
withdrawn="fakeram_256x128"

[ -d "$source_dir" ] || { echo "kit_setup: no platform at $source_dir" >&2; exit 1; }

rm -rf "$target.tmp"
mkdir -p "$(dirname "$target")"
cp -a "$source_dir" "$target.tmp"

# every view of the withdrawn macro
find "$target.tmp" -name "${withdrawn}.*" -print -delete

# any other file that still names it stops the set-up
if grep -rl "$withdrawn" "$target.tmp"; then
  echo "kit_setup: $withdrawn is still named in the files above" >&2
  rm -rf "$target.tmp"
  exit 1
fi

rm -rf "$target"
mv "$target.tmp" "$target"
echo "kit_setup: $target ready"
