#!/usr/bin/env bash
# Fails if the withdrawn SRAM shape is named anywhere under the folders given: RTL, benches,
# netlists, DEF, configurations and documents. Only the kit set-up script and this check may name it.
# A build folder inside a given folder is skipped, and so are logs, which record the kit set-up
# removing the shape; the flow names its netlist and DEF folders explicitly.
set -euo pipefail

withdrawn="fakeram_256x128"
if [ "${1:-}" = "--name" ]; then
  echo "$withdrawn"
  exit 0
fi

[ $# -gt 0 ] || { echo "usage: check_withdrawn.sh FOLDER.. | --name" >&2; exit 2; }
here=$(realpath "$(dirname "$0")")

found=""
for folder in "$@"; do
  [ -d "$folder" ] || { echo "check_withdrawn: no folder $folder" >&2; exit 2; }
  found+=$(grep -rIl --exclude-dir=.git --exclude-dir=build --exclude="*.log" -e "$withdrawn" -- "$(realpath "$folder")" \
    | grep -v -x -e "$here/kit_setup.sh" -e "$here/check_withdrawn.sh" || true)
done

if [ -n "$found" ]; then
  echo "check_withdrawn: the withdrawn 256x128 shape is named in:"
  echo "$found"
  exit 1
fi
echo "check_withdrawn: no use of the withdrawn shape under $*"
