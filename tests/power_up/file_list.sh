#!/bin/sh
# File list of the bench's resets run on the top's RTL from $RTL_FOLDER (rtl if unset), with FILE=COPY pairs
# swapping in broken copies
set -eu
cd "$(dirname "$0")/../.."

# FILE, and where it is read from if not from the checkout
swapped() {
  path=${2:-$PWD/$1}
  for pair in $PAIRS; do
    if [ "${pair%%=*}" = "$1" ]; then
      path=${pair#*=}
    fi
  done
  echo "$path"
}

PAIRS="$*"
files=$(python3 tests/rtl_files.py designs/dalkey_ssr.json "${RTL_FOLDER:-rtl}")
echo "$files" | while read -r file path; do
  swapped "$file" "$path"
done
swapped tb/models/asap7_cells.sv
swapped tb/models/fakeregfile_128x64.sv
swapped model/ssr_model_pkg.sv
swapped tb/dalkey_ssr_tb.sv
echo "-I$PWD/tb"
echo "+test=resets"
