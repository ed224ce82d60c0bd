#!/bin/sh
# Mutant 28 of the port's draw against the aligner: the proof must pass. The control, bit 0 inverted,
# unlocks a lane after two bad frames: the same proof must not pass, and a search from zeros must find a
# trace that breaks the count's map. Usage: run_aligner_bad_frames.sh WORK_FOLDER, with the RTL from
# $RTL_FOLDER (rtl if unset)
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
exit $status
