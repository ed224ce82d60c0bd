#!/bin/sh
# Bit 1 of the aligner's bad-frame count inverted at the register output (release 1.0's mutant 28, release
# 1.1's mutant 27) against the aligner: the proof must pass, once with the inversion at the readers only
# (bit1) and once as the draw builds it, where the register's hold path reads the inverted bit too
# (bit1_held). The control, bit 0 inverted, unlocks a lane after two bad frames: the same proofs must not
# pass, and a search from zeros must find a trace that breaks the count's map. Usage:
# run_aligner_bad_frames.sh WORK_FOLDER, with the RTL from $RTL_FOLDER (rtl if unset)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "$1")
rtl=$(cd "$root" && realpath -m "${RTL_FOLDER:-rtl}")
status=0

run() {
  case=$1
  task=$2
  expected=$3
  folder=$work/$case
  mkdir -p "$folder"
  cp "$rtl/ssr_lane_aligner.sv" "$rtl/ssr_clock_gate.sv" "$root/tb/models/asap7_cells.sv" \
    "$root/tb/proofs/aligner_bad_frames.sv" "$root/tb/proofs/aligner_bad_frames.sby" "$folder"
  sed -f "$root/tests/cases/aligner_bad_frames_$case.sed" "$rtl/ssr_lane_aligner.sv" \
    > "$folder/ssr_lane_aligner_changed.sv"
  if cmp -s "$rtl/ssr_lane_aligner.sv" "$folder/ssr_lane_aligner_changed.sv"; then
    echo "$case: the change left the aligner as it was"
    status=1
    return
  fi
  (cd "$folder" && sby -f aligner_bad_frames.sby "$task" > "$task.log" 2>&1)
  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$folder/$task.log" | tail -1)
  echo "$case $task: ${result:-no result} (expected $expected)"
  [ "$result" = "$expected" ] || status=1
}

run bit1 prove PASS
run bit0 prove UNKNOWN
run bit0 search FAIL
run bit1_held prove_held PASS
run bit0_held prove_held UNKNOWN
exit $status
