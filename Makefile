# DALKEY-SSR implementation: synthesis, floorplan and placement of the port partition and the top
include tools/tools.mk

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# The equivalence checker refuses paths through links, and build/ is one
BUILD := $(realpath build)
FLOW_BUILD := $(BUILD)/flow

ASAP7 := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(ASAP7)/lib/NLDM
VT_ORDER := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_ORDER), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
# The role of a corner, for constraints that differ by corner; $(1) is a shell word
corner_role = $$(case $(1) in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac)
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# Cells barred from the flow: flops without a scan twin, latches and clock gates (only the RTL places those),
# and the platform's own list of weak cells, except the hold buffers (HB*xp67), which hold repair may use.
# Synthesis also bars the scan flops, which the floorplan step swaps in, and the hold buffers.
WEAK_CELLS := A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7*
DONT_USE := *x1p*_ASAP7* $(WEAK_CELLS) DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*
SYNTH_DONT_USE := $(DONT_USE) SDF* HB*

RTL := $(wildcard rtl/*.sv)
# RTL of the own simulations and proofs: the files that designs/dalkey_ssr.json lists, and any other module, from
# this folder. The file lists and the proof script read it from the environment.
RTL_FOLDER ?= rtl
export RTL_FOLDER

# Port partition
PORT_WORK := $(FLOW_BUILD)/ssr_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/ssr_port/base
PORT_REPORTS := $(PORT_WORK)/reports/asap7/ssr_port/base
PORT_NETLIST := $(PORT_WORK)/synth/ssr_port.v
PORT_DEF := $(PORT_WORK)/place/ssr_port.def
PORT_FINAL := $(PORT_WORK)/final
PORT_SDC ?= constraints/ssr_port_full.sdc
PORT_SDC_HALF ?= constraints/ssr_port_half.sdc
# The port's own sources, as its design file lists them, so that a change at the top leaves the port alone
PORT_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ssr_port.json"))["files"]))')
# Synthesis takes the RTL's parameters as written; only the depth sweep overrides one
PORT_PARAMETERS ?=

PORT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ssr_port/config.mk WORK_HOME=$(PORT_WORK) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(abspath $(PORT_SDC)) \
  DONT_USE_CELLS="$(DONT_USE)" \
  -o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_2_yosys.sdc

.PHONY: port-synth port-gp port-place port-timing port-image port-depths tool-versions
.PHONY: port-cts port-route port-final port-views port-final-timing

port-synth: $(PORT_NETLIST)

PORT_CONSTRAINTS := $(PORT_SDC) $(wildcard constraints/ssr_port_*.sdc)

$(PORT_NETLIST): $(PORT_RTL) $(PORT_CONSTRAINTS) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	SYNTH_TOP=ssr_port SYNTH_NETLIST=$@ SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBERTY="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_SOURCES="$(abspath $(PORT_RTL))" SYNTH_PARAMETERS="$(PORT_PARAMETERS)" \
	SYNTH_SDC=$(abspath $(PORT_SDC)) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(@D)/stages \
	$(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	$(SYNTH_LOG_CHECK) $(@D)/synth.log

# Hooks of the port flow; the report, check and export scripts don't start it again
FLOW_SCRIPTS := $(addprefix flow/scripts/,floorplan_size.tcl scan_common.tcl scan_swap.tcl port_pins.tcl \
  port_pdn.tcl clock_mux_place.tcl scan_stitch.tcl scan_enable_tree.tcl place_repair.tcl port_rc.tcl)

# A new netlist, constraint or flow script starts the flow from its first step
$(PORT_RESULTS)/1_2_yosys.v: $(PORT_NETLIST) $(PORT_CONSTRAINTS) flow/ssr_port/config.mk $(FLOW_SCRIPTS)
	mkdir -p $(@D)
	rm -f $(PORT_RESULTS)/[1-6]_*
	cp $(PORT_NETLIST) $@
	echo "source $(abspath $(PORT_SDC))" > $(PORT_RESULTS)/1_2_yosys.sdc

port-gp: $(PORT_RESULTS)/1_2_yosys.v
	$(PORT_ORFS) $(PORT_RESULTS)/3_3_place_gp.odb

port-place: $(PORT_RESULTS)/3_place.odb

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/1_2_yosys.v
	$(PORT_ORFS) place

PORT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Placed timing at the slow corner in full and half mode
port-timing: $(PORT_RESULTS)/3_place.odb
	for mode in full half; do \
	  sdc=$(PORT_SDC); [ $$mode = half ] && sdc=$(PORT_SDC_HALF); \
	  REPORT_LIBS="$(SLOW_LIBS)" REPORT_DB=$< REPORT_SDC=$(abspath $$sdc) FLOW_HOME=$(FLOW_HOME) \
	  REPORT_OUT=$(PORT_REPORTS)/placed_timing_$$mode.txt \
	  $(PNR_RUN) flow/scripts/report_placed.tcl > $(PORT_REPORTS)/placed_timing_$$mode.log 2>&1 || exit 1; \
	  head -8 $(PORT_REPORTS)/placed_timing_$$mode.txt; \
	done

# Kept under 100 KB for the documents
port-image: $(PORT_DEF)
	IMAGE_LEFS="$(PORT_LEFS)" IMAGE_DEF=$(PORT_DEF) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	IMAGE_PNG=$(PORT_WORK)/place/ssr_port_placed.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/scripts/layout_image.tcl > /dev/null
	convert $(PORT_WORK)/place/ssr_port_placed.png -colors 32 PNG8:doc/images/ssr_port_placed.png

IMAGE_RESOLUTION ?= 0.2

.PHONY: port-image-routed
port-image-routed: $(PORT_FINAL)/ssr_port.gds
	IMAGE_LEFS="$(PORT_LEFS)" IMAGE_DEF=$(PORT_FINAL)/ssr_port.def IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	IMAGE_PNG=$(PORT_FINAL)/ssr_port_routed.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/scripts/layout_image.tcl > /dev/null
	convert $(PORT_FINAL)/ssr_port_routed.png -colors 32 PNG8:doc/images/ssr_port_routed.png

# Cell count of the port for each lane FIFO depth the RTL allows
port-depths:
	for depth in 2 3 4 5 6 7 8; do \
	  $(MAKE) --no-print-directory port-synth PORT_PARAMETERS=LANE_FIFO_DEPTH=$$depth \
	    PORT_NETLIST=$(PORT_WORK)/depth/$$depth/ssr_port.v > /dev/null || exit 1; \
	  printf "depth %s: " $$depth; $(SYNTH_LOG_SIZE) $(PORT_WORK)/depth/$$depth/synth.log; \
	done

tool-versions:
	$(TOOL_VERSIONS)

# Placed checks: constraints in every mode, then placement and supply. $(1) database, $(2) report folder,
# $(3) mode:constraints pairs, $(4) the asynchronous inputs, which are bounded by set_max_delay alone.
PORT_ASYNC_INPUTS := rst_core_n rst_lane_n
PORT_MODES := full:constraints/ssr_port_full.sdc half:constraints/ssr_port_half.sdc \
  shift:constraints/ssr_port_shift.sdc

define placed_checks
	mkdir -p $(2)
	for pair in $(3); do \
	  mode=$${pair%%:*}; \
	  CHECK_LIBS="$(SLOW_LIBS)" CHECK_DB=$(1) CHECK_SDC=$(abspath .)/$${pair#*:} \
	  CHECK_SETUP_OUT=$(2)/setup_$$mode.txt CHECK_ASYNC_INPUTS="$(4)" \
	  $(PNR_RUN) flow/scripts/check_placed.tcl > $(2)/check_$$mode.log 2>&1 \
	    || { grep "Check failed\|Supply:" $(2)/check_$$mode.log; tail -3 $(2)/check_$$mode.log; exit 1; }; \
	  set -- "$$@" $$mode $(2)/setup_$$mode.txt $(2)/check_$$mode.log; \
	done; \
	$(TIMING_SETUP_CHECK) "$$@"
endef

PORT_CHECKS := $(PORT_WORK)/checks

.PHONY: ci-port-flow ci-port-flow-fails

# Synthesis to detailed placement, with the checks of the placed port
ci-port-flow: port-place
	$(call placed_checks,$(PORT_RESULTS)/3_place.odb,$(PORT_CHECKS),$(PORT_MODES),$(PORT_ASYNC_INPUTS))
	$(MAKE) --no-print-directory check-floorplan

# Each broken input must make the checks fail on the finding after its colon (+ for a space)
PORT_BROKEN := $(PORT_WORK)/broken
BROKEN_CASES := unconstrained:reg_ack unmatched:names+nothing placement:not+legal supply:not+on+VDD

ci-port-flow-fails: $(PORT_RESULTS)/3_place.odb
	mkdir -p $(PORT_BROKEN)
	for broken in placement supply; do \
	  BREAK_DB=$< BREAK_OUT=$(PORT_BROKEN)/$$broken.odb $(PNR_RUN) tests/cases/break_$$broken.tcl \
	    > $(PORT_BROKEN)/break_$$broken.log 2>&1 || exit 1; \
	done
	for case in $(BROKEN_CASES); do \
	  name=$${case%%:*}; finding=$$(echo $${case#*:} | tr + ' '); \
	  db=$<; sdc=constraints/ssr_port_full.sdc; \
	  case $$name in \
	    placement|supply) db=$(PORT_BROKEN)/$$name.odb ;; \
	    *) sdc=tests/cases/ssr_port_full_$$name.sdc ;; \
	  esac; \
	  if $(MAKE) --no-print-directory port-checks CHECK_DB=$$db CHECK_DIR=$(PORT_BROKEN)/$$name \
	      CHECK_MODES=full:$$sdc > $(PORT_BROKEN)/$$name.log 2>&1; then \
	    echo "$$name: the checks passed a broken input"; exit 1; \
	  fi; \
	  grep -m 3 "$$finding" $(PORT_BROKEN)/$$name.log \
	    || { echo "$$name: failed, but not on '$$finding'"; tail $(PORT_BROKEN)/$$name.log; exit 1; }; \
	  echo "$$name: fails as expected"; \
	done

.PHONY: port-checks
port-checks:
	$(call placed_checks,$(CHECK_DB),$(CHECK_DIR),$(CHECK_MODES),$(PORT_ASYNC_INPUTS))

# Equivalence of the placed port (scan stitched, repaired) with the RTL, scan held off. The scan outputs
# go from both sides, because the RTL ties them low.
PORT_EQUIV := $(PORT_WORK)/equiv
PORT_EQUIV_NETLIST := $(PORT_WORK)/place/ssr_port_equiv.v
EQUIV_CLOCKS := lclk_full lclk_half cclk tclk
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_WALL ?= 1800

.PHONY: port-equiv
port-equiv: $(PORT_EQUIV_NETLIST) $(PORT_NETLIST)
	mkdir -p $(PORT_EQUIV)
	EQUIV_WORK=$(PORT_EQUIV) EQUIV_TOP=ssr_port EQUIV_RTL="$(abspath $(PORT_RTL))" \
	EQUIV_NETLIST=$(PORT_EQUIV_NETLIST) EQUIV_STAGES=$(PORT_WORK)/synth/stages EQUIV_LIBS="$(SLOW_LIBS)" \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_RUN)

$(PORT_EQUIV_NETLIST): $(PORT_RESULTS)/3_place.odb flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ NETLIST_REMOVE_PORTS="scan_out*" NETLIST_REMOVE_CELLS="TAPCELL*" \
	$(PNR_RUN) flow/scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || (tail $(@D)/write_netlist.log; exit 1)

# DEF of the placed port, for the early sign-off check
.PHONY: port-def
port-def: $(PORT_DEF)

$(PORT_DEF): $(PORT_RESULTS)/3_place.odb
	mkdir -p $(@D)
	EXPORT_DB=$< EXPORT_DEF=$@ $(PNR_RUN) flow/scripts/export_def.tcl > $(@D)/export_def.log 2>&1 \
	  || (tail $(@D)/export_def.log; exit 1)

# Later stages. Each starts again from the saved database of the stage before, once that database, its
# settings or its scripts change.
CTS_SCRIPTS := $(addprefix flow/scripts/,clock_tree.tcl cts_repair.tcl timing_modes.tcl)

# Clock tree, then repair in every mode at both corners
port-cts: $(PORT_RESULTS)/4_cts.odb

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb flow/ssr_port/clock_tree.mk $(CTS_SCRIPTS) \
    $(PORT_CONSTRAINTS)
	rm -f $(PORT_RESULTS)/[4-6]_*
	$(PORT_ORFS) cts

# Global and detailed route, then fill
port-route: $(PORT_RESULTS)/5_route.odb

$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/4_cts.odb flow/ssr_port/route.mk flow/scripts/route_repair.tcl
	rm -f $(PORT_RESULTS)/[56]_*
	$(PORT_ORFS) route

# Final database, DEF (written before extraction), GDS and netlist
port-final: $(PORT_FINAL)/ssr_port.gds

$(PORT_FINAL)/ssr_port.gds: $(PORT_RESULTS)/5_route.odb
	rm -f $(PORT_RESULTS)/6_*
	$(PORT_ORFS) finish
	mkdir -p $(@D)
	cp $(PORT_RESULTS)/6_final.def $(@D)/ssr_port.def
	cp $(PORT_RESULTS)/6_final.v $(@D)/ssr_port.v
	cp $(PORT_RESULTS)/6_final.gds $@

# Views of the routed port for the top: the abstract LEF, and a timing model for each corner, each in a
# session with that corner alone and the extracted parasitics. The models take the constraints for views
# without set_driving_cell, since a model would otherwise count the clock port's driver into every arc.
PORT_VIEWS := $(PORT_WORK)/views
PORT_VIEW_SDC ?= constraints/ssr_port_views.sdc
CORNERS := SS TT FF

port-views: $(PORT_FINAL)/ssr_port.gds
	mkdir -p $(PORT_VIEWS)
	grep -v "^ *set_driving_cell" $(PORT_VIEW_SDC) > $(PORT_VIEWS)/$(notdir $(PORT_VIEW_SDC))
	for corner in $(CORNERS); do \
	  lef=""; [ $$corner = SS ] && lef=$(PORT_VIEWS)/ssr_port.lef; \
	  VIEW_LIBS="$(call corner_libs,$${corner})" VIEW_DB=$(PORT_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(PORT_RESULTS)/6_final.spef VIEW_SDC=$(PORT_VIEWS)/$(notdir $(PORT_VIEW_SDC)) \
	  VIEW_NAME=ssr_port_$$corner VIEW_LIB=$(PORT_VIEWS)/ssr_port_$$corner.lib PLATFORM_DIR=$(ASAP7) \
	  VIEW_LEF=$$lef $(PNR_RUN) flow/scripts/write_views.tcl > $(PORT_VIEWS)/$$corner.log 2>&1 \
	    || { tail $(PORT_VIEWS)/$$corner.log; exit 1; }; \
	done
	ls -l $(PORT_VIEWS)/*.lib $(PORT_VIEWS)/*.lef

# Routed timing with the extracted parasitics: each mode at SS, TT and FF, one corner a session. TT
# is there for the clock pin slew.
PORT_FINAL_TIMING := $(PORT_WORK)/final/timing

port-final-timing: $(PORT_FINAL)/ssr_port.gds flow/scripts/final_timing.tcl
	mkdir -p $(PORT_FINAL_TIMING)
	for pair in $(PORT_MODES); do \
	  mode=$${pair%%:*}; \
	  for corner in SS TT FF; do \
	    TIMING_LIBS="$(call corner_libs,$${corner})" TIMING_DB=$(PORT_RESULTS)/6_final.odb \
	    TIMING_SPEF=$(PORT_RESULTS)/6_final.spef TIMING_SDC=$(abspath .)/$${pair#*:} \
	    TIMING_NAME="$$mode $$corner" FLOW_SCRIPTS=$(abspath flow/scripts) TIMING_ROLE=$(call corner_role,$$corner) \
	    TIMING_OUT=$(PORT_FINAL_TIMING)/$${mode}_$$corner.txt TIMING_PATHS=$(PORT_FINAL_TIMING)/$${mode}_$${corner}_paths.txt \
	    $(PNR_RUN) flow/scripts/final_timing.tcl > $(PORT_FINAL_TIMING)/$${mode}_$$corner.log 2>&1 \
	      || { tail $(PORT_FINAL_TIMING)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(foreach mode,full half shift,$(foreach corner,SS TT FF,$(PORT_FINAL_TIMING)/$(mode)_$(corner).txt))

# Floorplan and scan targets: utilization at the floorplan, the rest on the placed port
FLOORPLAN_CHECK = CHECK_DB=$(1) CHECK_ITEMS="$(2)" CHECK_SETTINGS="$(3)" \
  $(PNR_RUN) scripts/check_floorplan.tcl
PORT_SETTINGS := flow/ssr_port/config.mk
# A level changed after routing has no stage databases of its own: it names the floorplan it kept, and its
# routed database for the placed items
PORT_FLOORPLAN_DB ?= $(PORT_RESULTS)/2_floorplan.odb
PORT_PLACED_DB ?= $(PORT_RESULTS)/3_place.odb

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(PORT_PLACED_DB)
	mkdir -p $(PORT_CHECKS)
	$(call FLOORPLAN_CHECK,$(PORT_FLOORPLAN_DB),utilization size blockages,$(PORT_SETTINGS)) \
	  > $(PORT_CHECKS)/floorplan_start.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL|Floorplan check)" $(PORT_CHECKS)/floorplan_start.log; exit $$status
	$(call FLOORPLAN_CHECK,$<,size blockages pins layers scan macros,$(PORT_SETTINGS)) \
	  > $(PORT_CHECKS)/floorplan_placed.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL|Floorplan check)" $(PORT_CHECKS)/floorplan_placed.log; exit $$status

check-floorplan-fails: $(PORT_RESULTS)/3_place.odb
	mkdir -p $(PORT_CHECKS)
	if $(call FLOORPLAN_CHECK,$<,pins,$(PORT_SETTINGS) tests/cases/ssr_port_pin_wrong_edge.mk) \
	    > $(PORT_CHECKS)/floorplan_wrong_edge.log 2>&1; then \
	  echo "the floorplan check passed settings with a pin on the wrong edge"; exit 1; \
	fi
	grep -m 3 "FAIL pin reg_ack is not on the south edge" $(PORT_CHECKS)/floorplan_wrong_edge.log

# The same check on the routed netlist, without taps and fill
PORT_EQUIV_FINAL_NETLIST := $(PORT_FINAL)/ssr_port_equiv.v

.PHONY: port-equiv-final
port-equiv-final: $(PORT_FINAL)/ssr_port.gds flow/scripts/write_netlist.tcl
	NETLIST_DB=$(PORT_RESULTS)/6_final.odb NETLIST_OUT=$(PORT_EQUIV_FINAL_NETLIST) NETLIST_REMOVE_PORTS="scan_out*" \
	NETLIST_REMOVE_CELLS="TAPCELL* FILLER*" $(PNR_RUN) flow/scripts/write_netlist.tcl > $(PORT_FINAL)/write_netlist.log 2>&1 \
	  || (tail $(PORT_FINAL)/write_netlist.log; exit 1)
	$(MAKE) --no-print-directory port-equiv PORT_EQUIV=$(PORT_WORK)/equiv_final PORT_EQUIV_NETLIST=$(PORT_EQUIV_FINAL_NETLIST)

# The same check must find one gate changed in the netlist
.PHONY: port-equiv-fails
port-equiv-fails: $(PORT_EQUIV_NETLIST) $(PORT_NETLIST)
	mkdir -p $(PORT_WORK)/equiv_broken
	sed -f tests/cases/netlist_one_gate.sed $(PORT_EQUIV_NETLIST) > $(PORT_WORK)/equiv_broken/ssr_port_equiv.v
	if $(MAKE) --no-print-directory port-equiv PORT_EQUIV=$(PORT_WORK)/equiv_broken/run \
	    PORT_EQUIV_NETLIST=$(PORT_WORK)/equiv_broken/ssr_port_equiv.v > $(PORT_WORK)/equiv_broken/run.log 2>&1; then \
	  echo "the equivalence check passed a changed netlist"; exit 1; \
	fi
	grep -m 1 $(EQUIV_FAILED) $(PORT_WORK)/equiv_broken/run.log

# Top level
-include flow/dalkey_ssr/top.mk

.PHONY: ci-port-equiv
ci-port-equiv: port-equiv

# Continuous integration: the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Own checks of the targets that the sign-off command does not measure
include scripts/checks.mk

# Scan shift through every chain of the final netlists
include scripts/scan_shift.mk

# Every level from a clean checkout through sign-off
include scripts/signoff.mk

# Flat timing across the hierarchy
include scripts/flat_timing.mk

# Rate switch with the routed delays of both levels
include scripts/rate_switch.mk

# Views of both levels for the chip, from the signed-off layouts
include scripts/handoff.mk

# Release 1.1: the rate mux ECO and its levels
include scripts/eco.mk

# Where the power goes, from the sign-off runs of both levels
include scripts/power.mk

# Gated memory clocks against the ungated macro
include scripts/memory_clocks.mk

# Gated register clocks against ungated copies, and their timing on a routed top
include scripts/register_gates.mk

# Power window of the workload, on the RTL and in the sign-off's activity runs
include scripts/power_window.mk

# Drop counts of the port RTL against its lane counters
include scripts/drop_count.mk

# One-cycle lane reset at the port pins in test mode
include scripts/lane_clear.mk

# Both clock roots of the top on tclk in test mode
include scripts/test_clock.mk

# Register bridge across hresetn, with cclk running, stopped and restarted
include scripts/bridge_reset.mk

# Rate writes that turn a port's rate back while its mux switches, in simulation and by proof
include scripts/rate_reversal.mk
