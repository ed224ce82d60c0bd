# Top level dalkey_ssr: synthesis with the ports as black boxes, then the layout around the hardened ports
# and the bin memories, from the floorplan to the routed GDS and its timing

TOP_WORK := $(FLOW_BUILD)/dalkey_ssr
TOP_RESULTS := $(TOP_WORK)/results/asap7/dalkey_ssr/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/dalkey_ssr/base
TOP_NETLIST := $(TOP_WORK)/synth/dalkey_ssr.v
TOP_SDC ?= constraints/dalkey_ssr_full.sdc
TOP_SDC_HALF ?= constraints/dalkey_ssr_half.sdc
TOP_CONSTRAINTS := $(wildcard constraints/dalkey_ssr_*.sdc)
TOP_RTL := $(RTL)

# The top stands on release 1.1's port: release 1.0's routed port with the rate mux ECO (scripts/eco.mk).
# Its views and GDS are copied in once and kept, so that a port run in progress does not change the top
# under a running step. make top-port-views takes them again.
TOP_PORT := $(TOP_WORK)/port
TOP_PORT_FILES := ssr_port.lef ssr_port_SS.lib ssr_port_TT.lib ssr_port_FF.lib ssr_port.gds
TOP_PORT_SOURCE = $(ECO_PORT_WORK)/views
TOP_PORT_SOURCE_GDS = $(ECO_PORT_FINAL)/ssr_port.gds

$(addprefix $(TOP_PORT)/,$(filter-out ssr_port.gds,$(TOP_PORT_FILES))):
	mkdir -p $(@D)
	cp -p $(TOP_PORT_SOURCE)/$(@F) $@

$(TOP_PORT)/ssr_port.gds:
	mkdir -p $(@D)
	cp -p $(TOP_PORT_SOURCE_GDS) $@

.PHONY: top-port-views
top-port-views:
	mkdir -p $(TOP_PORT)
	cp -p $(addprefix $(TOP_PORT_SOURCE)/,$(filter-out ssr_port.gds,$(TOP_PORT_FILES))) $(TOP_PORT_SOURCE_GDS) $(TOP_PORT)
	ls -l --time-style=+%H:%M $(addprefix $(TOP_PORT)/,$(TOP_PORT_FILES))

.PHONY: top-synth top-floorplan top-gp top-place top-timing top-image top-def

top-synth: $(TOP_NETLIST)

# The ports are black boxes here: their RTL declares the pins and their views time them in the layout
$(TOP_NETLIST): $(TOP_RTL) $(TOP_CONSTRAINTS) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	SYNTH_TOP=dalkey_ssr SYNTH_NETLIST=$@ SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBERTY="$(SLOW_LIBS) $(SRAM_LIB)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_SOURCES="$(abspath $(TOP_RTL))" SYNTH_BLACKBOXES=ssr_port \
	SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(@D)/stages \
	$(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	$(SYNTH_LOG_CHECK) $(@D)/synth.log

# Layout on the flow, from the synthesized netlist. The top bars the kit's hold buffers outside hold repair
# (top_cts_repair.tcl), because as setup and slew buffers they broke the slew limit.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dalkey_ssr/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(abspath $(TOP_SDC)) \
  DONT_USE_CELLS="$(DONT_USE) HB*xp67*" PORT_VIEW_DIR=$(TOP_PORT) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_SCRIPTS := $(addprefix flow/scripts/,top_geometry.tcl top_floorplan.tcl top_pins.tcl top_macros.tcl \
  top_pdn.tcl top_rc.tcl scan_common.tcl top_common.tcl top_scan_swap.tcl scan_stitch.tcl \
  scan_enable_tree.tcl place_repair.tcl)
TOP_PORT_VIEWS := $(addprefix $(TOP_PORT)/,ssr_port.lef ssr_port_SS.lib ssr_port_FF.lib ssr_port.gds)

# A new netlist, port view, constraint or script starts the layout from its first step
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_PORT_VIEWS) $(TOP_CONSTRAINTS) flow/dalkey_ssr/config.mk flow/dalkey_ssr/top.mk \
    $(TOP_SCRIPTS)
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/[1-6]_*
	cp $(TOP_NETLIST) $@
	echo "source $(abspath $(TOP_SDC))" > $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) floorplan

top-gp: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) place

TOP_LIBS := $(SLOW_LIBS) $(SRAM_LIB) $(TOP_PORT)/ssr_port_SS.lib

# Placed timing at the slow corner in full and half mode, ideal clocks
top-timing: $(TOP_RESULTS)/3_place.odb
	for mode in full half; do \
	  sdc=$(TOP_SDC); [ $$mode = half ] && sdc=$(TOP_SDC_HALF); \
	  REPORT_LIBS="$(TOP_LIBS)" REPORT_DB=$< REPORT_SDC=$(abspath $$sdc) FLOW_HOME=$(FLOW_HOME) \
	  REPORT_OUT=$(TOP_REPORTS)/placed_timing_$$mode.txt \
	  $(PNR_RUN) flow/scripts/report_placed.tcl > $(TOP_REPORTS)/placed_timing_$$mode.log 2>&1 || exit 1; \
	  head -8 $(TOP_REPORTS)/placed_timing_$$mode.txt; \
	done

# Placed DEF, for the picture and the early sign-off check
TOP_DEF := $(TOP_WORK)/place/dalkey_ssr.def

top-def: $(TOP_DEF)

$(TOP_DEF): $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	EXPORT_DB=$< EXPORT_DEF=$@ $(PNR_RUN) flow/scripts/export_def.tcl > $(@D)/export_def.log 2>&1 \
	  || (tail $(@D)/export_def.log; exit 1)

TOP_LEFS := $(PORT_LEFS) $(ASAP7)/lef/fakeregfile_128x64.lef $(TOP_PORT)/ssr_port.lef

# Pictures: the whole die, then the column and its side channels at global and at detailed placement.
# Cells show only at 0.25 um a pixel, so the close-ups are drawn so and then halved, which keeps them small.
TOP_IMAGE_AREA ?= 236 0 332 141.48

top-image: $(TOP_DEF)
	EXPORT_DB=$(TOP_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$(TOP_WORK)/place/dalkey_ssr_gp.def \
	  $(PNR_RUN) flow/scripts/export_def.tcl > /dev/null
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_DEF) IMAGE_RESOLUTION=0.8 \
	  IMAGE_PNG=$(CURDIR)/doc/images/dalkey_ssr_die.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/top_image.tcl > /dev/null
	for stage in gp placed; do \
	  def=$(TOP_DEF); [ $$stage = gp ] && def=$(TOP_WORK)/place/dalkey_ssr_gp.def; \
	  IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$$def IMAGE_RESOLUTION=0.25 IMAGE_AREA="$(TOP_IMAGE_AREA)" \
	  IMAGE_PNG=$(TOP_WORK)/place/column_$$stage.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/top_image.tcl > /dev/null || exit 1; \
	  magick $(TOP_WORK)/place/column_$$stage.png -scale 50% -colors 16 $(CURDIR)/doc/images/dalkey_ssr_$$stage.png; \
	done
	ls -l doc/images/dalkey_ssr_*.png

# Later stages. Each starts again from the saved database of the stage before, once that database, its
# settings or its scripts change.
TOP_CTS_SCRIPTS := $(addprefix flow/scripts/,top_clock_tree.tcl top_cts_repair.tcl top_clock_report.tcl \
  top_test_clock.tcl top_common.tcl)

.PHONY: top-cts top-route top-final
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/dalkey_ssr/clock_tree.mk $(TOP_CTS_SCRIPTS) \
    $(TOP_CONSTRAINTS)
	rm -f $(TOP_RESULTS)/[4-6]_*
	$(TOP_ORFS) cts

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb flow/dalkey_ssr/route.mk flow/scripts/top_fastroute.tcl
	rm -f $(TOP_RESULTS)/[56]_*
	$(TOP_ORFS) route

# Final database, DEF (written before extraction), GDS with the ports' layout merged, and netlist
TOP_FINAL := $(TOP_WORK)/final

top-final: $(TOP_FINAL)/dalkey_ssr.gds

$(TOP_FINAL)/dalkey_ssr.gds: $(TOP_RESULTS)/5_route.odb flow/dalkey_ssr/final.mk flow/scripts/top_final_rc.tcl
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) finish
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(@D)/dalkey_ssr.def
	cp $(TOP_RESULTS)/6_final.v $(@D)/dalkey_ssr.v
	$(PYTHON_EXE) scripts/gds_merge.py $(TOP_RESULTS)/6_final.gds ssr_port $(TOP_PORT)/ssr_port.gds $@

# Routed timing with the extracted parasitics and the port's views: each mode at SS, TT and FF, one corner
# a session. TOP_TIMING_VIEWS can name the port's newest views, to time the same layout against them.
TOP_TIMING := $(TOP_FINAL)/timing
TOP_TIMING_VIEWS ?= $(TOP_PORT)
TOP_MODES := full half shift

.PHONY: top-final-timing
top-final-timing: $(TOP_FINAL)/dalkey_ssr.gds flow/scripts/top_final_timing.tcl
	mkdir -p $(TOP_TIMING)
	for mode in $(TOP_MODES); do \
	  for corner in SS TT FF; do \
	    TIMING_LIBS="$(call corner_libs,$${corner}) $(SRAM_LIB) $(TOP_TIMING_VIEWS)/ssr_port_$$corner.lib" \
	    PORT_LIB=$(TOP_TIMING_VIEWS)/ssr_port_$$corner.lib TIMING_DB=$(TOP_RESULTS)/6_final.odb \
	    TIMING_SPEF=$(TOP_RESULTS)/6_final.spef TIMING_SDC=$(abspath constraints/dalkey_ssr_$$mode.sdc) \
	    TIMING_NAME="$$mode $$corner" FLOW_SCRIPTS=$(abspath flow/scripts) \
	    TIMING_OUT=$(TOP_TIMING)/$${mode}_$$corner.txt TIMING_PATHS=$(TOP_TIMING)/$${mode}_$${corner}_paths.txt \
	    $(PNR_RUN) flow/scripts/top_final_timing.tcl > $(TOP_TIMING)/$${mode}_$$corner.log 2>&1 \
	      || { tail $(TOP_TIMING)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	for mode in $(TOP_MODES); do for corner in SS TT FF; do head -3 $(TOP_TIMING)/$${mode}_$$corner.txt; done; done

# Pictures of the routed top: the whole die, and the column at 0.25 um a pixel, halved
.PHONY: top-image-routed
top-image-routed: $(TOP_FINAL)/dalkey_ssr.gds
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_FINAL)/dalkey_ssr.def IMAGE_RESOLUTION=0.8 \
	  IMAGE_PNG=$(TOP_FINAL)/die_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/top_image.tcl > /dev/null
	magick $(TOP_FINAL)/die_routed.png -colors 32 $(CURDIR)/doc/images/dalkey_ssr_routed.png
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_FINAL)/dalkey_ssr.def IMAGE_RESOLUTION=0.25 IMAGE_AREA="$(TOP_IMAGE_AREA)" \
	  IMAGE_PNG=$(TOP_FINAL)/column_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/top_image.tcl > /dev/null
	magick $(TOP_FINAL)/column_routed.png -scale 50% -colors 16 $(CURDIR)/doc/images/dalkey_ssr_column_routed.png
	ls -l doc/images/dalkey_ssr_*routed.png

# Cells by region at each stage, and a fresh global route of the routed netlist for its overflow
.PHONY: top-stats top-route-check
top-stats: $(TOP_FINAL)/dalkey_ssr.gds
	for stage in 3_place 4_cts 5_1_grt 6_final; do \
	  echo "$$stage"; \
	  STATS_DB=$(TOP_RESULTS)/$$stage.odb TOP_CHANNEL=8 $(PNR_RUN) flow/scripts/top_place_stats.tcl \
	    | grep -E "cells .* um2"; \
	done

top-route-check: $(TOP_RESULTS)/5_route.odb
	CHECK_DB=$(TOP_RESULTS)/5_1_grt.odb FLOW_SCRIPTS=$(abspath flow/scripts) MIN_ROUTING_LAYER=M2 \
	  MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 $(PNR_RUN) flow/scripts/top_route_check.tcl \
	  > $(TOP_REPORTS)/route_check.log 2>&1 || (tail $(TOP_REPORTS)/route_check.log; exit 1)
	sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_REPORTS)/route_check.log

# The top: macro orientations and plain channels of the placed layout, and the same with port 4 expected
# unmirrored, which must fail. A level changed after routing names its routed database.
TOP_SETTINGS := flow/dalkey_ssr/config.mk
TOP_PLACED_DB ?= $(TOP_RESULTS)/3_place.odb
# Reports of the top's layout checks
TOP_CHECKS := $(TOP_WORK)/checks

.PHONY: check-floorplan-top check-floorplan-top-fails
check-floorplan-top: $(TOP_PLACED_DB)
	mkdir -p $(TOP_CHECKS)
	$(call FLOORPLAN_CHECK,$<,macros channels,$(TOP_SETTINGS)) > $(TOP_CHECKS)/floorplan_placed.log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL|Floorplan check)" $(TOP_CHECKS)/floorplan_placed.log; exit $$status

check-floorplan-top-fails: $(TOP_PLACED_DB)
	mkdir -p $(TOP_CHECKS)
	if $(call FLOORPLAN_CHECK,$<,macros channels,$(TOP_SETTINGS) tests/cases/dalkey_ssr_port_unmirrored.mk) \
	  > $(TOP_CHECKS)/floorplan_unmirrored.log 2>&1; then \
	  echo "the floorplan check passed a port placed against its expected orientation"; exit 1; fi
	grep -m 1 "FAIL macro u_port4 is MY, R0 set" $(TOP_CHECKS)/floorplan_unmirrored.log

# Feed points of the bumps for the sign-off: written from the grid settings, and each checked to lie on an
# M9 strap of its rail in the routed layout. The committed file must equal what the settings give.
TOP_DIE := 566.838 141.48
BUMP_SOURCES := signoff/dalkey_ssr_bumps.toml

.PHONY: top-bumps check-bumps check-bumps-fails
top-bumps:
	$(PYTHON) scripts/bump_sources.py $(TOP_SETTINGS) --die $(TOP_DIE) > $(BUMP_SOURCES)

check-bumps: $(TOP_FINAL)/dalkey_ssr.gds
	mkdir -p $(TOP_CHECKS)
	$(PYTHON) scripts/bump_sources.py $(TOP_SETTINGS) --die $(TOP_DIE) --def $(TOP_FINAL)/dalkey_ssr.def \
	  > $(TOP_CHECKS)/bumps.toml
	cmp $(BUMP_SOURCES) $(TOP_CHECKS)/bumps.toml \
	  || { echo "$(BUMP_SOURCES) differs from what the grid settings give: make top-bumps"; exit 1; }

# Pads a quarter pitch off the bump grid must land off the M9 straps and fail
check-bumps-fails: $(TOP_FINAL)/dalkey_ssr.gds
	mkdir -p $(TOP_CHECKS)
	sed 's/^export BUMP_COLUMN_X = .*/export BUMP_COLUMN_X = 20.92 45.92/' $(TOP_SETTINGS) > $(TOP_CHECKS)/shifted.mk
	if $(PYTHON) scripts/bump_sources.py $(TOP_CHECKS)/shifted.mk --die $(TOP_DIE) \
	    --def $(TOP_FINAL)/dalkey_ssr.def > $(TOP_CHECKS)/shifted.toml 2> $(TOP_CHECKS)/shifted.log; then \
	  echo "the bump check passed pads off the straps"; exit 1; fi
	grep -m 1 "points off the grid" $(TOP_CHECKS)/shifted.log

# The merged GDS: the port's cells as in its own GDS, the kit's cells as in the kit's, and no cell that
# holds a shape twice. The port's GDS read over it, as the flow's own GDS step merges, must fail.
KIT_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_CHECK = $(PYTHON_EXE) scripts/gds_cell.py $(1) ssr_port $(TOP_PORT)/ssr_port.gds $(KIT_GDS)

.PHONY: check-gds-merge check-gds-merge-fails
check-gds-merge: $(TOP_FINAL)/dalkey_ssr.gds
	$(call GDS_CHECK,$<)

check-gds-merge-fails: $(TOP_FINAL)/dalkey_ssr.gds
	mkdir -p $(TOP_CHECKS)
	$(PYTHON_EXE) tests/cases/gds_merge_doubled.py $< $(TOP_PORT)/ssr_port.gds $(TOP_CHECKS)/doubled.gds
	$(call expect_failure,$(call GDS_CHECK,$(TOP_CHECKS)/doubled.gds) > $(TOP_CHECKS)/doubled.log 2>&1,other shapes than,$(TOP_CHECKS)/doubled.log)
