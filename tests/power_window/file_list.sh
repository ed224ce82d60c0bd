#!/bin/sh
# File list of the bench's workload run with the power window monitor, on the RTL from $RTL_FOLDER (rtl if unset)
set -eu
cd "$(dirname "$0")/../.."

python3 tests/rtl_files.py designs/dalkey_ssr.json "${RTL_FOLDER:-rtl}" | while read -r file path; do
  echo "$path"
done
echo "$PWD/tb/models/asap7_cells.sv"
echo "$PWD/tb/models/fakeregfile_128x64.sv"
echo "$PWD/model/ssr_model_pkg.sv"
echo "$PWD/tb/dalkey_ssr_tb.sv"
echo "$PWD/tests/power_window/window_monitor.sv"
echo "-I$PWD/tb"
echo "+test=workload"
