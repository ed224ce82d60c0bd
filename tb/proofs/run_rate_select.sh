#!/bin/sh
# Break-before-make of the rate mux under the port registers' select hold. The RTL must prove with ideal
# synchronizers and with one edge of skew in each, and the covers must reach both settled states and the way
# back. Release 1.4's select, which follows every write, must fail with ideal synchronizers. The select held on
# STATUS alone is safe with ideal synchronizers, so it must fail with skewed ones.
# The core reset at any time, with skewed synchronizers, is proved in two parts. prove_reset_rise searches every
# way from a select rising on a mux settled on full to the 15th cclk edge after it, under timed clocks (cclk and
# lclk_full 8 steps of about 111 ps a period, lclk_half 16, free phases, high 3 to 5 steps in 8 and 7 to 9 in
# 16, a stretch of one step at most once in 8 half periods of each clock), and shows the mux settled on half
# and seen so by the port registers there. prove_reset assumes that, with clocks otherwise free, and proves
# break-before-make with the core reset rising and falling at any cclk edge, the select rising only on a mux
# settled on full, and the reset's forced change only from the 15th cclk edge after the rise. cover_reset
# reaches, under the timed clocks, a core reset during a switch to half and both ways back to full alone.
# Release 1.5's core reset, which clears the select at once, and the reset's bound cut to 4 cycles must fail
# prove_reset and, with both enables on, the timed search search_reset. The RTL with a core reset at any time
# and untimed clocks (prove_reset_free) is run for the record only: untimed clocks let the mux's switch take
# any number of cclk cycles, so the forced change after 15 cycles can still meet a switch in progress.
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

for case in rate_select_rtl rate_select_not_held rate_select_status_only rate_select_reset_at_once \
  rate_select_reset_hold_short; do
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
run rate_select_rtl prove_reset_rise PASS
run rate_select_rtl prove_reset PASS
run rate_select_rtl cover_reset PASS
run rate_select_reset_at_once prove_reset FAIL
run rate_select_reset_at_once search_reset FAIL
run rate_select_reset_hold_short prove_reset FAIL
run rate_select_reset_hold_short search_reset FAIL
# Untimed clocks allow a switch to half that lasts any number of cclk cycles, so the forced change in the
# reset's 15th cycle can meet it: foreseen to fail, and kept to show what the timed part adds
run rate_select_rtl prove_reset_free FAIL 0
run rate_select_rtl search_reset_free FAIL 0
exit $status
