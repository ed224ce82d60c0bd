# The rate mux ECO of release 1.1 on the routed port, which the top stands on. The ECO's RTL is the
# RTL with eco/rate_mux.patch applied, in a copy.
ECO := $(BUILD)/eco
ECO_RTL := $(ECO)/rtl
ECO_CELLS ?= eco/rate_mux/nand_retuned.tcl
ECO_PORT_WORK ?= $(ECO)/ssr_port
ECO_PORT_RESULTS = $(ECO_PORT_WORK)/results/asap7/ssr_port/base
ECO_PORT_FINAL = $(ECO_PORT_WORK)/final

# New cells go into free sites within 2.16 um and two rows of the test mux; the fill there is taken out
# and put back around them. Release 1.3's port, placed anew, had too little fill within 1.08 um and one
# row for the test mux's second new gate.
ECO_FILL_WINDOW := 2160 540
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
  $(cell)_ASAP7_75t_$(vt)))

# A stage runs again when the content of its inputs changes: each keeps a list of their hashes
define content_stamp
	mkdir -p $(@D)
	sha256sum $(1) | sed 's|$(BUILD)/||' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The rules below belong to release 1.0's build. A run of make on the ECO's levels names them as the port
# and top work folders, and must not see the rules that build them.
ifeq ($(PORT_WORK),$(FLOW_BUILD)/ssr_port)

.PHONY: eco-rtl eco-port FORCE
FORCE:

# Patched RTL
eco-rtl: $(ECO_RTL)/patched

$(ECO)/rtl.sha: FORCE
	$(call content_stamp,$(RTL) eco/rate_mux.patch)

$(ECO_RTL)/patched: $(ECO)/rtl.sha
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp -p $(RTL) $(ECO_RTL)
	patch -s -d $(ECO) -p1 < eco/rate_mux.patch
	cp $< $@

# Port: the ECO on the routed database, then the flow's last stage, which extracts and writes the GDS
$(ECO_PORT_WORK).sha: $(PORT_FINAL)/ssr_port.gds FORCE
	$(call content_stamp,$(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.sdc eco/rate_mux_eco.tcl $(ECO_CELLS) \
	  eco/lane_inputs.tcl)

ECO_PORT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ssr_port/config.mk WORK_HOME=$(ECO_PORT_WORK) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(abspath $(PORT_SDC)) \
  DONT_USE_CELLS="$(DONT_USE)" -o $(ECO_PORT_RESULTS)/5_route.odb -o $(ECO_PORT_RESULTS)/5_route.sdc

eco-port: $(ECO_PORT_WORK)/views/ssr_port.lef

$(ECO_PORT_FINAL)/ssr_port.gds: $(ECO_PORT_WORK).sha
	rm -rf $(ECO_PORT_WORK)
	mkdir -p $(ECO_PORT_RESULTS) $(ECO_PORT_WORK)/eco $(@D)
	cp $(PORT_RESULTS)/6_final.sdc $(ECO_PORT_RESULTS)/5_route.sdc
	ECO_CELLS=$(ECO_CELLS) ECO_DB_IN=$(PORT_RESULTS)/6_final.odb ECO_DB_OUT=$(ECO_PORT_RESULTS)/5_route.odb \
	ECO_FILL_WINDOW="$(ECO_FILL_WINDOW)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_ROUTING_LAYERS=M2-M5 \
	ECO_CLOCK_ROUTING_LAYERS=M4-M5 ECO_DRC_REPORT=$(ECO_PORT_WORK)/eco/route_drc.rpt \
	  $(PNR_RUN) eco/rate_mux_eco.tcl > $(ECO_PORT_WORK)/eco/eco.log 2>&1 \
	  || { tail -20 $(ECO_PORT_WORK)/eco/eco.log; exit 1; }
	grep "^ECO" $(ECO_PORT_WORK)/eco/eco.log
	ECO_DB_IN=$(ECO_PORT_RESULTS)/5_route.odb ECO_DB_OUT=$(ECO_PORT_RESULTS)/5_route.odb \
	  $(PNR_RUN) eco/lane_inputs.tcl > $(ECO_PORT_WORK)/eco/lane_inputs.log 2>&1 \
	  || { tail -20 $(ECO_PORT_WORK)/eco/lane_inputs.log; exit 1; }
	grep "^ECO done" $(ECO_PORT_WORK)/eco/lane_inputs.log
	$(ECO_PORT_ORFS) finish > $(ECO_PORT_WORK)/eco/finish.log 2>&1 || { tail -20 $(ECO_PORT_WORK)/eco/finish.log; exit 1; }
	cp $(ECO_PORT_RESULTS)/6_final.def $(@D)/ssr_port.def
	cp $(ECO_PORT_RESULTS)/6_final.v $(@D)/ssr_port.v
	cp $(ECO_PORT_RESULTS)/6_final.gds $@

# Views of the changed port. Its abstract must equal release 1.0's, which the top's floorplan was made for.
$(ECO_PORT_WORK)/views/ssr_port.lef: $(ECO_PORT_FINAL)/ssr_port.gds
	$(MAKE) --no-print-directory port-views PORT_WORK=$(ECO_PORT_WORK) -o $<
	cmp $@ $(PORT_VIEWS)/ssr_port.lef || { echo "the ECO changed the port's abstract"; exit 1; }

# The points between the port's clock pins and the mux output where the clock duty check measures
ECO_DUTY_POINTS := and:u_rate_mux/u_and_%/u_cell/Y or:u_rate_mux/u_or_rate/u_cell/Y \
  gate:u_rate_mux/u_test_mux/u_gate_clk/Y

# Sizes and threshold voltages of the rate mux's clock cells, searched on a routed ECO port with its own
# extraction against release 1.0's port. The slew at the port pin and the top's share of the rise-fall
# difference (top pin to port pin) at each corner are those of the clock duty runs.
ECO_SEARCH_SLEW := SS:10.8 TT:7.3 FF:5.9
ECO_SEARCH_TOP ?= SS=-0.4,TT=0.2,FF=0.6
ECO_SEARCH := $(ECO_PORT_WORK)/cell_search
# Release 1.6's table came from the wide search with the phases timed on the sign-off's extraction of the
# routed ECO, after make signoff, ranked by the margin to release 1.4's shortest phases as the clock duty
# run rounds them. The top's share is a range over the eight ports from the clock duty run of the same
# build, 0.1 ps lower at SS and TT, where that run's phases came out shorter than the search's. tclk's path
# was kept as it was, 0.95 ps later at FF than on the port before the ECO:
#   make eco-cell-search ECO_SEARCH_WIDE=1 ECO_SEARCH_PHASES=1 ECO_SEARCH_TCLK_LATE=1.0 \
#     ECO_SEARCH_TOP=SS=-0.62:-0.3,TT=0.0:0.2,FF=0.5:0.7 ECO_SEARCH_TARGETS=SS=444.55,TT=445.25,FF=445.05
ECO_SEARCH_WIDE ?= 0
ECO_SEARCH_PHASES ?= 0
ECO_SEARCH_TCLK_LATE ?= 0
ECO_SEARCH_TARGETS ?=

.PHONY: eco-cell-search
eco-cell-search:
	mkdir -p $(ECO_SEARCH)
	for pair in $(ECO_SEARCH_SLEW); do \
	  corner=$${pair%%:*}; \
	  for mode in full tclk; do \
	    for level in reference search; do \
	      db=$(ECO_PORT_RESULTS); [ $$level = reference ] && db=$(PORT_RESULTS); \
	      SEARCH_CORNER=$$corner SEARCH_SLEW=$${pair#*:} SEARCH_LIBS="$(call corner_libs,$${corner}) $(SRAM_LIB)" \
	      SEARCH_MODE=$$mode SEARCH_REFERENCE=$$([ $$level = reference ] && echo 1 || echo 0) SEARCH_WIDE=$(ECO_SEARCH_WIDE) \
	      SEARCH_DB=$$db/6_final.odb SEARCH_SPEF=$$db/6_final.spef \
	      SEARCH_OUT=$(ECO_SEARCH)/$${level}_$${mode}_$$corner.csv $(PNR_RUN) eco/rate_mux/cell_search.tcl \
	        > $(ECO_SEARCH)/$${level}_$${mode}_$$corner.log 2>&1 \
	        || { tail $(ECO_SEARCH)/$${level}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	  done; \
	done
	if [ $(ECO_SEARCH_PHASES) = 1 ]; then \
	  for pair in $(ECO_SEARCH_SLEW); do \
	    corner=$${pair%%:*}; \
	    test -s $(BUILD)/signoff/ssr_port_eco/parasitics/$$corner.spef || { echo "no sign-off extraction at $$corner"; exit 1; }; \
	    SEARCH_CORNER=$$corner SEARCH_SLEW=$${pair#*:} SEARCH_LIBS="$(call corner_libs,$${corner}) $(SRAM_LIB)" \
	    SEARCH_MODE=full SEARCH_REFERENCE=0 SEARCH_WIDE=$(ECO_SEARCH_WIDE) \
	    SEARCH_DB=$(ECO_PORT_RESULTS)/6_final.odb SEARCH_SPEF=$(BUILD)/signoff/ssr_port_eco/parasitics/$$corner.spef \
	    SEARCH_OUT=$(ECO_SEARCH)/phase_full_$$corner.csv $(PNR_RUN) eco/rate_mux/cell_search.tcl \
	      > $(ECO_SEARCH)/phase_full_$$corner.log 2>&1 \
	      || { tail $(ECO_SEARCH)/phase_full_$$corner.log; exit 1; }; \
	  done; \
	fi
	$(PYTHON) eco/rate_mux/cell_rank.py --top $(ECO_SEARCH_TOP) --reference $(ECO_SEARCH)/reference_*.csv \
	  --search $(ECO_SEARCH)/search_*.csv $(if $(filter 1,$(ECO_SEARCH_PHASES)),--phases $(ECO_SEARCH)/phase_full_*.csv) \
	  --tclk-late $(ECO_SEARCH_TCLK_LATE) $(if $(ECO_SEARCH_TARGETS),--targets $(ECO_SEARCH_TARGETS))

endif
