#!/bin/sh
# File list of the rate reversal bench: the RTL from $RTL_FOLDER (rtl if unset), with FILE=COPY pairs swapping
# in broken copies, the cell models and the bench
set -eu
cd "$(dirname "$0")/../.."

files=$(python3 tests/rtl_files.py designs/dalkey_ssr.json "${RTL_FOLDER:-rtl}")
echo "$files" | while read -r file path; do
  for pair in "$@"; do
    if [ "${pair%%=*}" = "$file" ]; then
      path=${pair#*=}
    fi
  done
  echo "$path"
done
echo "$PWD/tb/models/asap7_cells.sv"
echo "$PWD/tb/models/fakeregfile_128x64.sv"
echo "$PWD/tests/rate_reversal/rate_reversal_tb.sv"
