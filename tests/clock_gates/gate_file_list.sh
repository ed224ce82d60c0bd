#!/bin/sh
# File list of a register gate bench on the RTL from $RTL_FOLDER (rtl if unset): "count" or "answer", then
# the folder that holds the ungated copy, then FILE=COPY pairs that swap in broken copies.
set -eu
cd "$(dirname "$0")/../.."
bench=$1
copies=$2
shift 2
case $bench in
  count) wanted="rtl/ssr_clock_gate.sv rtl/ssr_bin_writer.sv"; copy=ssr_bin_writer_ungated.sv ;;
  answer) wanted="rtl/ssr_clock_gate.sv rtl/ssr_sync.sv rtl/ssr_reset_sync.sv rtl/ssr_port_regs.sv rtl/ssr_reg_bridge.sv"
    copy=ssr_reg_bridge_ungated.sv ;;
  *) echo "gate_file_list.sh: no bench $bench" >&2; exit 1 ;;
esac

python3 tests/rtl_files.py designs/dalkey_ssr.json "${RTL_FOLDER:-rtl}" | while read -r file path; do
  for name in $wanted; do
    if [ "$file" = "$name" ]; then
      for pair in "$@"; do
        if [ "${pair%%=*}" = "$file" ]; then
          path=${pair#*=}
        fi
      done
      echo "$path"
    fi
  done
done
echo "$PWD/tb/models/asap7_cells.sv"
echo "$copies/$copy"
echo "$PWD/tests/clock_gates/${bench}_gate_tb.sv"
