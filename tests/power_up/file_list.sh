#!/bin/sh
# File list of the bench's resets run on the top's RTL, with FILE=COPY pairs swapping in broken copies
set -eu
cd "$(dirname "$0")/../.."

swapped() {
  path=$PWD/$1
  for pair in $PAIRS; do
    if [ "${pair%%=*}" = "$1" ]; then
      path=${pair#*=}
    fi
  done
  echo "$path"
}

PAIRS="$*"
for file in $(python3 -c 'import json; print(" ".join(json.load(open("designs/dalkey_ssr.json"))["files"]))'); do
  swapped "$file"
done
swapped tb/models/asap7_cells.sv
swapped tb/models/fakeregfile_128x64.sv
swapped model/ssr_model_pkg.sv
swapped tb/dalkey_ssr_tb.sv
echo "-I$PWD/tb"
echo "+test=resets"
