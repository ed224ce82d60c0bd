#!/bin/sh
# File list of the rate-switch run. rtl: the top's RTL from $RTL_FOLDER (rtl if unset), with FILE=COPY pairs
# swapping in broken copies.
# netlist TOP.v PORT.v CELLS.v: the routed netlists of the top and the port with models of every cell
# flavour they use, generated from the kit's Liberty (zero-delay, or with module paths for SDF).
set -eu
cd "$(dirname "$0")/../.."
kind=$1
shift

echo "$PWD/model/ssr_model_pkg.sv"
if [ "$kind" = rtl ]; then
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
elif [ "$kind" = netlist ]; then
  echo "+define+RATE_SWITCH_NETLIST"
  echo "$1"
  echo "$2"
  echo "-v $3"
else
  echo "file_list.sh: rtl or netlist, not $kind" >&2
  exit 1
fi
echo "$PWD/tb/models/fakeregfile_128x64.sv"
echo "$PWD/tests/rate_switch/rate_switch_tb.sv"
