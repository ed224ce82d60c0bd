#!/bin/sh
# File list of the bench's resets run on the top's RTL, with FILE=COPY pairs swapping in broken copies
set -eu
cd "$(dirname "$0")/../.."

for file in $(python3 -c 'import json; print(" ".join(json.load(open("designs/dalkey_ssr.json"))["files"]))'); do
  path=$PWD/$file
  for pair in "$@"; do
    if [ "${pair%%=*}" = "$file" ]; then
      path=${pair#*=}
    fi
  done
  echo "$path"
done
echo "$PWD/tb/models/asap7_cells.sv"
echo "$PWD/tb/models/fakeregfile_128x64.sv"
echo "$PWD/model/ssr_model_pkg.sv"
echo "$PWD/tb/dalkey_ssr_tb.sv"
echo "-I$PWD/tb"
echo "+test=resets"
