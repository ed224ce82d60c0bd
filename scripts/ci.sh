#!/usr/bin/env bash
# Steps of the continuous-integration run, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "--- $name FAILED ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -40 "$log_dir/$name.log"
  fi
}

# A configuration whose checks end in SIGNOFF FAIL or ERROR exits non-zero
signoff_only() {
  local config=$1 checks=$2 out=$3
  signoff run "$config" -j "$threads" --only "$checks" --out "$out" -v
}

signoff_early() {
  local config=$1 database=$2 out=$3
  signoff run "$config" -j "$threads" --early "$database" --out "$out" -v
}

# The released RTL: the rate mux ECO's patch applied to a copy of the RTL
step eco-rtl make --no-print-directory eco-rtl THREADS="$threads"

# Function: lock, design, testbench, mutants and coverage of the top on the released RTL, lock and design
# of the port
step top-function signoff_only signoff/dalkey_ssr.toml lock,design,bench,mutants,coverage build/signoff/ci-top-function
step port-design signoff_only signoff/ssr_port.toml lock,design build/signoff/ci-port-design

# The power window on the RTL, and on a window that reaches into bring-up
step power-window make --no-print-directory check-power-window THREADS="$threads"
step power-window-broken-input make --no-print-directory check-power-window-fails THREADS="$threads"

# The drop counts' crossing on the port RTL, and with the change flag held one lane cycle
step drop-count make --no-print-directory check-drop-count THREADS="$threads"
step drop-count-broken-input make --no-print-directory check-drop-count-fails THREADS="$threads"

# The capture gates of the drop counts' copies, with the synchronized flag forced high and with the enable
# lacking its core reset term
step capture-gate make --no-print-directory check-capture-gate THREADS="$threads"
step capture-gate-broken-input make --no-print-directory check-capture-gate-fails THREADS="$threads"

# A one-cycle lane reset at the port's pins in test mode, and with the formatter's clear kept off
# valid_product (the port draw's survivor 16)
step lane-clear make --no-print-directory check-lane-clear THREADS="$threads"
step lane-clear-broken-input make --no-print-directory check-lane-clear-fails THREADS="$threads"

# The top in test mode with cclk and hclk stopped or running: logic behind both clock roots must run on
# tclk, and fails with either test mux's select input held at 0 (the top draw's survivor 23 and its twin)
step test-clock make --no-print-directory check-test-clock THREADS="$threads"
step test-clock-broken-inputs make --no-print-directory check-test-clock-fails THREADS="$threads"

# The register bridge across hresetn with cclk running, stopped and restarted, and with release 1.3.1's
# hresetn branch
step bridge-reset make --no-print-directory check-bridge-reset THREADS="$threads"
step bridge-reset-broken-input make --no-print-directory check-bridge-reset-fails THREADS="$threads"

# Rate writes that turn a port's rate back while its mux switches, and with release 1.4's select, which
# follows every write at once
step rate-reversal make --no-print-directory check-rate-reversal THREADS="$threads"
step rate-reversal-broken-input make --no-print-directory check-rate-reversal-fails THREADS="$threads"

# Port flow through placement with its checks, the floorplan check, and the
# netlist of that flow against the RTL
step port-flow make --no-print-directory ci-port-flow THREADS="$threads"
step port-equivalence make --no-print-directory ci-port-equiv THREADS="$threads"

# Each own check fails once on its broken input
step port-flow-broken-inputs make --no-print-directory ci-port-flow-fails THREADS="$threads"
step floorplan-broken-input make --no-print-directory check-floorplan-fails THREADS="$threads"

# Constraints and taps of both levels
step port-def make --no-print-directory port-def THREADS="$threads"
step port-early signoff_early signoff/ssr_port.toml build/flow/ssr_port/place/ssr_port.def build/signoff/ci-port-early
step top-synthesis make --no-print-directory top-synth THREADS="$threads"
step top-early signoff_early signoff/dalkey_ssr.toml build/flow/dalkey_ssr/synth/dalkey_ssr.v build/signoff/ci-top-early

# Lock and design checks of the released port
step eco-port-design signoff_only signoff/ssr_port_eco.toml lock,design build/signoff/ci-eco-port-design

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
