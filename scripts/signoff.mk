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

RTL_CHECKS := check-four-state-fails check-power-up-fails check-power-up-worst-fails check-mutant-proofs
LAYOUT_CHECKS := own-checks check-floorplan check-floorplan-top check-bumps check-gds-merge check-gds-merge-fails \
  check-scan-shift-port check-scan-shift-top rate-switch hold-buffers
JUDGED_CHECKS := flat-timing clock-duty clock-duty-fails

# Levels made elsewhere
# The checks run on other layout folders, sign-off runs and RTL when PORT_WORK, TOP_WORK, PORT_SIGNOFF,
# TOP_SIGNOFF and RTL_FOLDER name them, and write to CHECKS, SCAN_SHIFT, FLAT, PORT_CHECKS and TOP_CHECKS.
# A level changed after routing keeps no stage databases, so it names PORT_FLOORPLAN_DB, PORT_PLACED_DB,
# TOP_PLACED_DB and VT_TOP_DEF. These layout files are prerequisites of the checks with rules that would
# rebuild them: pass each with -o. Make hands no -o down to the sub-makes that rate-switch starts, but none
# of those takes a layout file with a rule. $(1) port work folder, $(2) top work folder.
layout_prerequisites = $(patsubst $(PORT_WORK)/%,$(1)/%,$(PORT_RESULTS)/3_place.odb) \
  $(patsubst $(TOP_WORK)/%,$(2)/%,$(TOP_RESULTS)/3_place.odb $(TOP_DEF) $(TOP_FINAL)/dalkey_ssr.gds)
ECO_OLD_FILES = $(call layout_prerequisites,$(BUILD)/eco/ssr_port,$(BUILD)/eco/dalkey_ssr)

# Release: 1.1 (the default) builds release 1.0's layouts, applies the rate mux ECO, and signs off and checks
# the ECO's levels. RELEASE=1.0 signs off and checks release 1.0's layouts.
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
PORT_CONFIG := signoff/ssr_port.toml
TOP_CONFIG := signoff/dalkey_ssr.toml
LEVELS :=
else
PORT_CONFIG := signoff/ssr_port_eco.toml
TOP_CONFIG := signoff/dalkey_ssr_eco.toml
LEVELS = PORT_WORK=$(ECO_PORT_WORK) TOP_WORK=$(ECO_TOP_WORK) PORT_SIGNOFF=$(BUILD)/signoff/ssr_port_eco \
  TOP_SIGNOFF=$(BUILD)/signoff/dalkey_ssr_eco CHECKS=$(ECO)/checks SCAN_SHIFT=$(ECO)/scan_shift FLAT=$(ECO)/flat \
  RTL_FOLDER=$(ECO_RTL) PORT_FLOORPLAN_DB=$(PORT_RESULTS)/2_floorplan.odb \
  PORT_PLACED_DB=$(ECO_PORT_RESULTS)/6_final.odb TOP_PLACED_DB=$(ECO_TOP_RESULTS)/6_final.odb \
  VT_TOP_DEF=$(TOP_DEF) CLOCK_DUTY_POINTS="$(ECO_DUTY_POINTS)" $(addprefix -o ,$(ECO_OLD_FILES))
endif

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

.PHONY: signoff signoff-1.0 signoff-steps step-port-layout step-port-signoff step-top-layout step-top-signoff \
  step-rtl-checks step-layout-checks step-judged-checks step-eco-layout step-eco-rtl signoff-layouts
signoff-1.0:
	$(MAKE) --no-print-directory signoff RELEASE=1.0

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	@echo "make signoff: release $(RELEASE), started $$(date '+%F %T') on commit $$(git rev-parse HEAD), SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory -j3 signoff-steps
	@if [ -s $(SIGNOFF_LOGS)/failed ]; then \
	  echo "make signoff: failed: $$(sort -u $(SIGNOFF_LOGS)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "make signoff: every step passed $$(date '+%F %T')"

signoff-steps: step-rtl-checks step-port-signoff step-top-signoff step-layout-checks step-judged-checks

# The ECO's RTL is patched before its checks start
ifeq ($(RELEASE),1.0)
step-rtl-checks:
	$(call signoff_step,rtl-checks,$(RTL_CHECKS))
else
step-eco-rtl:
	$(call signoff_step,eco-rtl,eco-rtl)

step-rtl-checks: step-eco-rtl
	$(call signoff_step,rtl-checks,$(RTL_CHECKS),$(LEVELS))
endif

step-port-layout:
	$(call signoff_step,port-layout,port-final port-views)

step-top-layout: step-port-layout
	$(call signoff_step,top-layout,top-port-views top-place top-def top-final)

# The ECO on both layouts of release 1.0
step-eco-layout: step-top-layout
	$(call signoff_step,eco-layout,eco-port eco-top)

LEVELS_BUILT := $(if $(filter 1.0,$(RELEASE)),step-top-layout,step-eco-layout)
PORT_BUILT := $(if $(filter 1.0,$(RELEASE)),step-port-layout,step-eco-layout step-eco-rtl)

# The top's levels check reads the port's verdict, and the top takes exactly the views and the GDS that
# the port's run judged
step-port-signoff: $(PORT_BUILT)
	$(call signoff_command,port-signoff,$(PORT_CONFIG),$(PORT_SIGNOFF_THREADS))

step-top-signoff: step-port-signoff $(PORT_BUILT) $(LEVELS_BUILT)
	$(call signoff_command,top-signoff,$(TOP_CONFIG),$(TOP_SIGNOFF_THREADS))

step-layout-checks: $(LEVELS_BUILT)
	$(call signoff_step,layout-checks,$(LAYOUT_CHECKS),$(LEVELS))

# Flat timing and the clock duty read both sign-off runs' parasitics
step-judged-checks: step-top-signoff
	$(call signoff_step,judged-checks,$(JUDGED_CHECKS),$(LEVELS))

signoff-layouts: port-final port-views top-place top-final
