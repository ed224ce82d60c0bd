#!/bin/sh
# Break-before-make of the rate mux under the port registers' select hold. The RTL must prove with ideal
# synchronizers and with one edge of skew in each, and the covers must reach both settled states and the way
# back. Release 1.4's select, which follows every write, must fail with ideal synchronizers. The select held on
# STATUS alone is safe with ideal synchronizers, so it must fail with skewed ones. The RTL with a core reset at
# any time is run for the record only, because that reset clears the select during a switch.
# Usage: run_rate_select.sh WORK_FOLDER, with the RTL from $RTL_FOLDER (rtl if unset)
set -u
if [ $# -ne 1 ]; then
  echo "usage: run_rate_select.sh WORK_FOLDER" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "$1")
rtl=$(cd "$root" && realpath -m "${RTL_FOLDER:-rtl}")
status=0

# Clock cells of the mux: the patched RTL of the rate mux ECO has NAND cells and its own test mux
clock_cells="ssr_clock_and.sv ssr_clock_or.sv ssr_test_clock_mux.sv"
if [ -f "$rtl/ssr_clock_nand.sv" ]; then
  clock_cells="$clock_cells ssr_clock_nand.sv ssr_rate_test_mux.sv"
fi

# Case folder: the RTL, with the case's sed script applied to ssr_port_regs (all cases but rate_select_rtl)
prepare() {
  case=$1
  folder=$work/$case
  rm -rf "$folder"
  mkdir -p "$folder"
  for file in ssr_sync.sv $clock_cells ssr_clock_gate.sv ssr_rate_mux.sv; do
    cp "$rtl/$file" "$folder" || return 1
  done
  cp "$root/tb/models/asap7_cells.sv" "$root/tb/proofs/rate_select.sv" "$folder" || return 1
  awk -v cells="$clock_cells" '/^@CLOCK_CELLS@$/ { gsub(/ /, "\n", cells); print cells; next }
    { gsub(/@CLOCK_CELLS@/, cells); print }' "$root/tb/proofs/rate_select.sby" > "$folder/rate_select.sby" || return 1
  if [ "$case" = rate_select_rtl ]; then
    cp "$rtl/ssr_port_regs.sv" "$folder" || return 1
  else
    sed -f "$root/tests/cases/$case.sed" "$rtl/ssr_port_regs.sv" > "$folder/ssr_port_regs.sv" || return 1
    if cmp -s "$rtl/ssr_port_regs.sv" "$folder/ssr_port_regs.sv"; then
      echo "$case: the change left the port registers as they were"
      return 1
    fi
  fi
}

# Run one task and print its result. A run with gating 0 is reported and not judged, but must end in a result.
run() {
  case=$1
  task=$2
  expected=$3
  gating=${4:-1}
  folder=$work/$case
  start=$(date +%s)
  (cd "$folder" && TMPDIR=/tmp timeout 1800 sby -f rate_select.sby "$task" > "$task.log" 2>&1)
  seconds=$(($(date +%s) - start))
  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$folder/$task.log" | tail -1)
  depth=$(sed -n 's/.*failed assertion.* step \([0-9]*\).*/ at step \1/p' "$folder/$task.log" | tail -1)
  if [ "$gating" = 1 ]; then
    echo "$case $task: ${result:-no result}$depth in ${seconds} s (expected $expected)"
    [ "$result" = "$expected" ] || status=1
  else
    echo "$case $task: ${result:-no result}$depth in ${seconds} s (reported only, $expected foreseen)"
    [ "$result" = PASS ] || [ "$result" = FAIL ] || status=1
  fi
}

for case in rate_select_rtl rate_select_not_held rate_select_status_only; do
  prepare "$case" || status=1
done

run rate_select_rtl prove PASS
run rate_select_rtl prove_skew PASS
run rate_select_rtl cover PASS
run rate_select_not_held prove FAIL
run rate_select_not_held search FAIL
run rate_select_status_only prove_skew FAIL
run rate_select_status_only search_skew FAIL
run rate_select_status_only prove PASS 0
run rate_select_rtl prove_reset_free FAIL 0
run rate_select_rtl search_reset_free FAIL 0
exit $status
