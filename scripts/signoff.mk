# Sign-off of every level from a clean checkout: layouts to GDS, the sign-off command, then the own checks.
# Steps that don't wait on each other run side by side: the port's sign-off beside the top's layout and
# the checks of the layouts, and the top's sign-off once both levels are judged or built. Every step runs
# even when another fails, and the target fails at the end if any did. Each step's output goes to its
# own log under $(SIGNOFF_LOGS).

# SIGNOFF_FLAGS goes to both sign-off runs: --record writes their figures to runs/signoff.csv, and
# --release applies the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_steps

# Threads: the layouts keep the 8 that the recorded runs used, so that they come out the same. The port's
# sign-off shares the machine with the top's layout and the checks; the top's has it nearly alone.
PORT_SIGNOFF_THREADS ?= 6
TOP_SIGNOFF_THREADS ?= 12

RTL_CHECKS := check-four-state-fails check-power-up-fails check-power-up-worst-fails check-mutant-proofs \
  check-memory-clocks check-memory-clocks-fails check-register-gates check-register-gates-fails \
  check-power-window check-power-window-fails check-drop-count check-drop-count-fails \
  check-capture-gate check-capture-gate-fails check-lane-clear check-lane-clear-fails \
  check-test-clock check-test-clock-fails check-bridge-reset check-bridge-reset-fails \
  check-rate-reversal check-rate-reversal-fails check-rate-select-proof
LAYOUT_CHECKS := own-checks check-floorplan check-floorplan-top check-port-rows check-port-rows-fails check-bumps check-gds-merge check-gds-merge-fails \
  check-scan-shift-port check-scan-shift-top rate-switch hold-buffers
JUDGED_CHECKS := flat-timing clock-duty clock-duty-fails power-breakdown power-breakdown-fails \
  check-power-window-activity check-power-window-activity-fails gate-timing gate-timing-fails

# Levels made elsewhere
# The checks run on other layout folders, sign-off runs and RTL when PORT_WORK, TOP_WORK, PORT_SIGNOFF,
# TOP_SIGNOFF and RTL_FOLDER name them, and write to CHECKS, SCAN_SHIFT, FLAT, PORT_CHECKS and TOP_CHECKS.
# A level changed after routing keeps no stage databases, so it names PORT_FLOORPLAN_DB and PORT_PLACED_DB,
# and its placed database, which has a rule that would build it, goes to make with -o.

# Release 1.6: the port built anew from the RTL with its power recovery, on release 1.0's floorplan, with
# release 1.6's rate mux table and lane-input ECO, and the top built anew on it. The port's
# checks run on the ECO's port, and the RTL checks on the patched RTL. Earlier releases build from their
# own commits (README).
RELEASE := 1.6
PORT_CONFIG := signoff/ssr_port_eco.toml
TOP_CONFIG := signoff/dalkey_ssr.toml
LEVELS = PORT_WORK=$(ECO_PORT_WORK) PORT_SIGNOFF=$(BUILD)/signoff/ssr_port_eco \
  TOP_SIGNOFF=$(BUILD)/signoff/dalkey_ssr RTL_FOLDER=$(ECO_RTL) PORT_FLOORPLAN_DB=$(PORT_RESULTS)/2_floorplan.odb \
  PORT_PLACED_DB=$(ECO_PORT_RESULTS)/6_final.odb CLOCK_DUTY_POINTS="$(ECO_DUTY_POINTS)" \
  -o $(ECO_PORT_RESULTS)/3_place.odb

# $(1) step, $(2) make goals run one after another in a serial make, $(3) the levels' variables, if any
define signoff_step
	@echo "=== $(1) started $$(date +%T)"
	@for goal in $(2); do \
	  if $(MAKE) --no-print-directory -j1 $$goal THREADS=8 $(3) > $(SIGNOFF_LOGS)/$(1).$$goal.log 2>&1; then \
	    echo "--- $(1): $$goal passed $$(date +%T)"; \
	  else \
	    echo "--- $(1): $$goal FAILED $$(date +%T), see $(SIGNOFF_LOGS)/$(1).$$goal.log"; \
	    echo $$goal >> $(SIGNOFF_LOGS)/failed; \
	  fi; \
	done
endef

# $(1) step, $(2) configuration, $(3) threads. Only SIGNOFF PASS passes: OPEN and PARTIAL exit 0 too.
define signoff_command
	@echo "=== $(1) started $$(date +%T)"
	@signoff run $(2) -j $(3) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	grep "^SIGNOFF" $(SIGNOFF_LOGS)/$(1).log || echo "$(1): no verdict"; \
	if grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/$(1).log; then \
	  echo "--- $(1) passed $$(date +%T)"; \
	else \
	  echo "--- $(1) FAILED $$(date +%T)"; echo $(1) >> $(SIGNOFF_LOGS)/failed; \
	fi
endef

.PHONY: signoff signoff-steps step-port-layout step-port-signoff step-top-layout step-top-signoff \
  step-rtl-checks step-layout-checks step-judged-checks step-eco-port step-eco-rtl signoff-layouts

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	@echo "make signoff: release $(RELEASE), started $$(date '+%F %T') on commit $$(git rev-parse HEAD), SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory -j3 signoff-steps
	@if [ -s $(SIGNOFF_LOGS)/failed ]; then \
	  echo "make signoff: failed: $$(sort -u $(SIGNOFF_LOGS)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "make signoff: every step passed $$(date '+%F %T')"

signoff-steps: step-rtl-checks step-port-signoff step-top-signoff step-layout-checks step-judged-checks

# The patched RTL comes before its checks
step-eco-rtl:
	$(call signoff_step,eco-rtl,eco-rtl)

step-rtl-checks: step-eco-rtl
	$(call signoff_step,rtl-checks,$(RTL_CHECKS),$(LEVELS))

step-port-layout:
	$(call signoff_step,port-layout,port-final port-views)

# The rate mux ECO on the routed port
step-eco-port: step-port-layout
	$(call signoff_step,eco-port,eco-port)

step-top-layout: step-eco-port
	$(call signoff_step,top-layout,top-port-views top-place top-def top-final)

# The top's levels check reads the port's verdict, and the top takes exactly the views and the GDS that
# the port's run judged
step-port-signoff: step-eco-port step-eco-rtl
	$(call signoff_command,port-signoff,$(PORT_CONFIG),$(PORT_SIGNOFF_THREADS))

step-top-signoff: step-port-signoff step-top-layout step-eco-rtl
	$(call signoff_command,top-signoff,$(TOP_CONFIG),$(TOP_SIGNOFF_THREADS))

step-layout-checks: step-top-layout step-eco-rtl
	$(call signoff_step,layout-checks,$(LAYOUT_CHECKS),$(LEVELS))

# Flat timing and the clock duty read both sign-off runs' parasitics
step-judged-checks: step-top-signoff
	$(call signoff_step,judged-checks,$(JUDGED_CHECKS),$(LEVELS))

signoff-layouts: port-final port-views eco-port top-place top-final

# The frame of release 1.1's routed top for the [frozen] table of the top's configuration. RELEASE_1_1_DEF
# names that DEF, build/eco/dalkey_ssr/final/dalkey_ssr.def in a build of release 1.1's commit.
.PHONY: signoff-frame
signoff-frame:
	test -n "$(RELEASE_1_1_DEF)" || { echo "RELEASE_1_1_DEF names no DEF"; exit 1; }
	$(PYTHON) scripts/frame_def.py $(RELEASE_1_1_DEF) --macro ssr_port --macro fakeregfile_128x64 \
	  --source "the routed top of release 1.1 (run release_1_1, commit 2c01fd0)" > signoff/frozen/dalkey_ssr_release_1_1.def

# The frame of release 1.1's routed port (the rate mux ECO on release 1.0's port), which releases 1.2 and
# 1.3 keep. RELEASE_1_1_PORT_DEF names build/eco/ssr_port/final/ssr_port.def in a build of release 1.1's commit.
# The port has no macro, and the sign-off's comparison needs a cell in its start, so the frame keeps the
# taps, which the same floorplan places in the same sites.
.PHONY: signoff-port-frame
signoff-port-frame:
	test -n "$(RELEASE_1_1_PORT_DEF)" || { echo "RELEASE_1_1_PORT_DEF names no DEF"; exit 1; }
	$(PYTHON) scripts/frame_def.py $(RELEASE_1_1_PORT_DEF) --macro TAPCELL_ASAP7_75t_L \
	  --source "the routed port of release 1.1 (run release_1_1, commit 2c01fd0)" > signoff/frozen/ssr_port_release_1_1.def
