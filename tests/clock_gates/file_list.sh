#!/bin/sh
# File list of the memory clock checks on the RTL from $RTL_FOLDER (rtl if unset): "unit" for the bin memory
# bench, or a test of the top-level bench by name. FILE=COPY pairs after it swap in broken copies.
set -eu
cd "$(dirname "$0")/../.."
test=$1
shift

swapped() {
  path=$2
  for pair in $PAIRS; do
    if [ "${pair%%=*}" = "$1" ]; then
      path=${pair#*=}
    fi
  done
  echo "$path"
}

PAIRS="$*"
files=$(python3 tests/rtl_files.py designs/dalkey_ssr.json "${RTL_FOLDER:-rtl}")
if [ "$test" = unit ]; then
  echo "$files" | while read -r file path; do
    case $file in
      rtl/ssr_clock_gate.sv|rtl/ssr_bin_writer.sv|rtl/ssr_bin_ram.sv) swapped "$file" "$path" ;;
    esac
  done
  echo "$PWD/tb/models/asap7_cells.sv"
  echo "$PWD/tb/models/fakeregfile_128x64.sv"
  echo "$PWD/tests/clock_gates/memory_clock_check.sv"
  echo "$PWD/tests/clock_gates/bin_memory_tb.sv"
else
  echo "$files" | while read -r file path; do
    swapped "$file" "$path"
  done
  echo "$PWD/tb/models/asap7_cells.sv"
  echo "$PWD/tb/models/fakeregfile_128x64.sv"
  echo "$PWD/model/ssr_model_pkg.sv"
  echo "$PWD/tb/dalkey_ssr_tb.sv"
  echo "$PWD/tests/clock_gates/memory_clock_check.sv"
  echo "$PWD/tests/clock_gates/output_unknown_check.sv"
  echo "-I$PWD/tb"
  echo "+test=$test"
fi
