# Rate switch of port 5 under traffic on the RTL and on the routed top with its ports, with the SDF of both
# levels at each corner, and the broken rate mux on both
RATE_SWITCH_RUNS := $(CHECKS)/rate_switch_sdf
RATE_SWITCH_INPUTS := $(RATE_SWITCH_RUNS)/inputs
RATE_SWITCH_SDF := $(RATE_SWITCH_RUNS)/sdf
RATE_SWITCH_SUMMARY := $(RATE_SWITCH_RUNS)/summary.txt
RATE_SWITCH_CORNERS ?= SS FF
RATE_SWITCH_BROKEN_CORNER ?= SS
RATE_SWITCH_TIMED_CELLS := $(RATE_SWITCH_RUNS)/cells/timed_cells.v
RATE_SWITCH_PORTS := 0 1 2 3 4 5 6 7

# The slow corner takes the SDF's maximum delays, the fast one its minimum
rate_switch_delay = $(if $(filter FF,$(1)),min,max)

# Mode constraints hold the other word clock off the mux. These pins are freed so that the SDF times both.
RATE_SWITCH_PORT_FREE := u_rate_mux/u_and_full/u_cell/B u_rate_mux/u_and_half/u_cell/B
RATE_SWITCH_TOP_FREE := u_port*/lclk_half

.PHONY: rate-switch rate-switch-copy rate-switch-sdf rate-switch-rtl rate-switch-netlist rate-switch-fails

# Inputs are copied once, and every step runs even where an earlier one fails
rate-switch:
	mkdir -p $(RATE_SWITCH_RUNS)
	rm -f $(RATE_SWITCH_SUMMARY)
	$(MAKE) -s --no-print-directory rate-switch-copy > $(RATE_SWITCH_SUMMARY) 2>&1; \
	  status=$$?; cat $(RATE_SWITCH_SUMMARY); exit $$status
	status=0; \
	for step in rate-switch-rtl rate-switch-netlist rate-switch-fails; do \
	  $(MAKE) --no-print-directory $$step RATE_SWITCH_KEEP=1 || { status=1; echo "$$step: FAIL" >> $(RATE_SWITCH_SUMMARY); }; \
	done; \
	echo; cat $(RATE_SWITCH_SUMMARY); exit $$status

# Inputs
# The flow may rewrite any of these during a run, so both levels are copied first, and the netlist must be
# the one that its database wrote. RATE_SWITCH_KEEP=1 runs on the copy taken before.
define rate_switch_copy
	test -f $(1) && test -f $(2) && test -f $(3) || { echo "$(4): no routed database, parasitics and netlist"; exit 1; }
	if [ -f $(5) ] && ! cmp -s $(3) $(5); then echo "$(4): $(3) is not the netlist of $(1)"; exit 1; fi
	cp -p $(1) $(RATE_SWITCH_INPUTS)/$(4).odb
	cp -p $(2) $(RATE_SWITCH_INPUTS)/$(4).spef
	cp -p $(3) $(RATE_SWITCH_INPUTS)/$(4).v
endef

rate-switch-copy:
	mkdir -p $(RATE_SWITCH_INPUTS)
ifeq ($(RATE_SWITCH_KEEP),)
	$(call rate_switch_copy,$(PORT_RESULTS)/6_final.odb,$(PORT_RESULTS)/6_final.spef,$(PORT_FINAL)/ssr_port.v,ssr_port,$(PORT_RESULTS)/6_final.v)
	$(call rate_switch_copy,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(TOP_FINAL)/dalkey_ssr.v,dalkey_ssr,$(TOP_RESULTS)/6_final.v)
	cp -p $(foreach corner,$(RATE_SWITCH_CORNERS),$(TOP_PORT)/ssr_port_$(corner).lib) $(RATE_SWITCH_INPUTS)
endif
	ls -l --time-style=+%F.%H:%M $(RATE_SWITCH_INPUTS)

$(RATE_SWITCH_TIMED_CELLS): tests/rate_switch/timed_cell_models.py tests/scan_shift/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) tests/rate_switch/timed_cell_models.py $(SLOW_LIBS) --output $@ > $(@D)/timed_cells.log \
	  || { cat $(@D)/timed_cells.log; exit 1; }
	head -1 $(@D)/timed_cells.log

# SDF
# One corner a session: $(1) corner, $(2) level, $(3) Liberty files, $(4) constraints, $(5) freed pins
rate_switch_sdf = SDF_LIBS="$(3)" SDF_DB=$(RATE_SWITCH_INPUTS)/$(2).odb SDF_SPEF=$(RATE_SWITCH_INPUTS)/$(2).spef \
  SDF_SDC=$(abspath $(4)) SDF_FREE_PINS="$(5)" SDF_OUT=$(RATE_SWITCH_SDF)/$(2)_$(1).sdf \
  $(PNR_RUN) flow/scripts/write_sdf.tcl > $(RATE_SWITCH_SDF)/$(2)_$(1).log 2>&1 \
  || { tail $(RATE_SWITCH_SDF)/$(2)_$(1).log; exit 1; }; \
  grep -h "unannotated drivers\|write_sdf:" $(RATE_SWITCH_SDF)/$(2)_$(1).log

$(RATE_SWITCH_SDF)/ssr_port_%.sdf: $(RATE_SWITCH_INPUTS)/ssr_port.odb $(RATE_SWITCH_INPUTS)/ssr_port.spef \
    flow/scripts/write_sdf.tcl
	mkdir -p $(@D)
	$(call rate_switch_sdf,$*,ssr_port,$(call corner_libs,$*),constraints/ssr_port_full.sdc,$(RATE_SWITCH_PORT_FREE))

$(RATE_SWITCH_SDF)/dalkey_ssr_%.sdf: $(RATE_SWITCH_INPUTS)/dalkey_ssr.odb $(RATE_SWITCH_INPUTS)/dalkey_ssr.spef \
    $(RATE_SWITCH_INPUTS)/ssr_port_%.lib flow/scripts/write_sdf.tcl
	mkdir -p $(@D)
	$(call rate_switch_sdf,$*,dalkey_ssr,$(call corner_libs,$*) $(SRAM_LIB) $(RATE_SWITCH_INPUTS)/ssr_port_$*.lib,constraints/dalkey_ssr_full.sdc,$(RATE_SWITCH_TOP_FREE))

# The simulator can't end a wire at a port instance's pin, so the top's wires into a port are carried on to
# the cells behind the pin. The port view's own entries go, because each port takes its own SDF.
$(RATE_SWITCH_SDF)/joined/dalkey_ssr_%.sdf $(RATE_SWITCH_SDF)/joined/ssr_port_%.sdf: $(RATE_SWITCH_SDF)/dalkey_ssr_%.sdf \
    $(RATE_SWITCH_SDF)/ssr_port_%.sdf tests/rate_switch/join_sdf.py
	mkdir -p $(RATE_SWITCH_SDF)/joined
	$(PYTHON) tests/rate_switch/join_sdf.py --top $(RATE_SWITCH_SDF)/dalkey_ssr_$*.sdf \
	  --block $(RATE_SWITCH_SDF)/ssr_port_$*.sdf --block-type ssr_port \
	  --top-output $(RATE_SWITCH_SDF)/joined/dalkey_ssr_$*.sdf --block-output $(RATE_SWITCH_SDF)/joined/ssr_port_$*.sdf

RATE_SWITCH_SDF_FILES := $(foreach corner,$(RATE_SWITCH_CORNERS),$(RATE_SWITCH_SDF)/joined/dalkey_ssr_$(corner).sdf)

# Kept, so that a run on the same inputs writes no SDF again
.SECONDARY: $(foreach corner,$(RATE_SWITCH_CORNERS),$(RATE_SWITCH_SDF)/ssr_port_$(corner).sdf \
  $(RATE_SWITCH_SDF)/dalkey_ssr_$(corner).sdf)

rate-switch-sdf: rate-switch-copy
	$(MAKE) --no-print-directory $(RATE_SWITCH_SDF_FILES) RATE_SWITCH_KEEP=1

# Runs
rate_switch_tools = test -n '$(value SIM_BENCH)' || { echo "the tool include defines no SIM_BENCH"; exit 1; }
rate_switch_sdf_tools = test -n '$(value SIM_SDF_BENCH)' && test -n '$(value SIM_SDF)' && test -n '$(value SIM_SDF_CHECK)' \
  || { echo "the tool include defines no SIM_SDF_BENCH, SIM_SDF or SIM_SDF_CHECK"; exit 1; }

# $(1) run folder, $(2) SDF options or nothing
rate_switch_command = (cd $(1) && rm -f run.log && \
  $(if $(2),$(call SIM_SDF_BENCH,files.f,rate_switch_tb,$(SIM_SEED),$(2)),$(call SIM_BENCH,files.f,rate_switch_tb,$(SIM_SEED))) \
  > run.log 2>&1)

# Figures and time of the run in folder $(1), into the summary
rate_switch_figures = { echo "== $(notdir $(1)): $$seconds s"; \
  grep -E "^ *[0-9]+ +[0-9]+ +[0-9]+ |^port |^packets|^mux output|^RATE SWITCH|watchdog" $(1)/run.log \
  || tail -5 $(1)/run.log; } | tee -a $(RATE_SWITCH_SUMMARY)

# A run passes on its PASS line and exit status together
rate_switch_bench = $(rate_switch_tools); $(if $(2),$(rate_switch_sdf_tools);) start=$$(date +%s); \
  $(call rate_switch_command,$(1),$(2)); status=$$?; seconds=$$(( $$(date +%s) - start )); \
  $(call rate_switch_figures,$(1)); \
  [ $$status -eq 0 ] && grep -q "^RATE SWITCH PASS" $(1)/run.log

# SDF options of a netlist run at corner $(1): the top's own cells and wires, and each port's SDF
rate_switch_sdf_options = \
  $(call SIM_SDF,$(call rate_switch_delay,$(1)),rate_switch_tb.dut,$(RATE_SWITCH_SDF)/joined/dalkey_ssr_$(1).sdf) \
  $(foreach port,$(RATE_SWITCH_PORTS),$(call SIM_SDF,$(call rate_switch_delay,$(1)),rate_switch_tb.dut.u_port$(port),$(RATE_SWITCH_SDF)/joined/ssr_port_$(1).sdf))

rate-switch-rtl:
	mkdir -p $(RATE_SWITCH_RUNS)/rtl
	sh tests/rate_switch/file_list.sh rtl > $(RATE_SWITCH_RUNS)/rtl/files.f
	$(call rate_switch_bench,$(RATE_SWITCH_RUNS)/rtl,)

# Every corner runs even where one fails. An SDF file that is not applied in full fails its run.
rate-switch-netlist: rate-switch-sdf $(RATE_SWITCH_TIMED_CELLS)
	status=0; \
	for corner in $(RATE_SWITCH_CORNERS); do \
	  $(MAKE) --no-print-directory rate-switch-netlist-run RATE_SWITCH_CORNER=$$corner || status=1; \
	done; \
	exit $$status

RATE_SWITCH_CORNER ?= SS
RATE_SWITCH_NETLIST_RUN = $(RATE_SWITCH_RUNS)/netlist_$(RATE_SWITCH_CORNER)

.PHONY: rate-switch-netlist-run
rate-switch-netlist-run: $(RATE_SWITCH_TIMED_CELLS)
	mkdir -p $(RATE_SWITCH_NETLIST_RUN)
	sh tests/rate_switch/file_list.sh netlist $(RATE_SWITCH_INPUTS)/dalkey_ssr.v $(RATE_SWITCH_INPUTS)/ssr_port.v \
	  $(RATE_SWITCH_TIMED_CELLS) > $(RATE_SWITCH_NETLIST_RUN)/files.f
	status=0; \
	$(call rate_switch_bench,$(RATE_SWITCH_NETLIST_RUN),$(call rate_switch_sdf_options,$(RATE_SWITCH_CORNER))) || status=1; \
	$(SIM_SDF_CHECK) $(RATE_SWITCH_NETLIST_RUN)/run.log --files 9 > $(RATE_SWITCH_NETLIST_RUN)/annotation.txt || status=1; \
	tee -a $(RATE_SWITCH_SUMMARY) < $(RATE_SWITCH_NETLIST_RUN)/annotation.txt; \
	exit $$status

# Broken inputs
# A sector stream that sends a word twice, on the RTL
RATE_SWITCH_REPEATED := $(RATE_SWITCH_RUNS)/repeated_word

.PHONY: rate-switch-repeated-fails
rate-switch-repeated-fails:
	mkdir -p $(RATE_SWITCH_REPEATED)
	sed -f tests/rate_switch/stream_out_word_repeated.sed $(RTL_FOLDER)/ssr_stream_out.sv > $(RATE_SWITCH_REPEATED)/ssr_stream_out.sv
	! cmp -s $(RTL_FOLDER)/ssr_stream_out.sv $(RATE_SWITCH_REPEATED)/ssr_stream_out.sv
	sh tests/rate_switch/file_list.sh rtl rtl/ssr_stream_out.sv=$(RATE_SWITCH_REPEATED)/ssr_stream_out.sv \
	  > $(RATE_SWITCH_REPEATED)/files.f
	$(rate_switch_tools); $(call expect_failure,$(call rate_switch_command,$(RATE_SWITCH_REPEATED),),is in a packet once more,$(RATE_SWITCH_REPEATED)/run.log)
	echo "== repeated stream word on the RTL: fails as expected" >> $(RATE_SWITCH_SUMMARY)

# The rate mux without break-before-make: the RTL with its sed, and the routed port netlist with the same
# change made where the synchronizer outputs meet the enables, run with the intact netlist's SDF
RATE_SWITCH_BROKEN_NETLIST := $(RATE_SWITCH_RUNS)/broken_netlist

rate-switch-fails: rate-switch-sdf $(RATE_SWITCH_TIMED_CELLS) rate-switch-repeated-fails
	$(MAKE) --no-print-directory check-rate-switch-fails
	echo "== broken mux on the RTL: fails as expected" >> $(RATE_SWITCH_SUMMARY)
	mkdir -p $(RATE_SWITCH_BROKEN_NETLIST)
	$(PYTHON) tests/rate_switch/break_mux_netlist.py $(RATE_SWITCH_INPUTS)/ssr_port.v \
	  --output $(RATE_SWITCH_BROKEN_NETLIST)/ssr_port.v
	sh tests/rate_switch/file_list.sh netlist $(RATE_SWITCH_INPUTS)/dalkey_ssr.v $(RATE_SWITCH_BROKEN_NETLIST)/ssr_port.v \
	  $(RATE_SWITCH_TIMED_CELLS) > $(RATE_SWITCH_BROKEN_NETLIST)/files.f
	$(rate_switch_tools); $(rate_switch_sdf_tools); start=$$(date +%s); \
	$(call expect_failure,$(call rate_switch_command,$(RATE_SWITCH_BROKEN_NETLIST),$(call rate_switch_sdf_options,$(RATE_SWITCH_BROKEN_CORNER))),mux output around the switch: [a-z]* phase of,$(RATE_SWITCH_BROKEN_NETLIST)/run.log); \
	seconds=$$(( $$(date +%s) - start )); $(call rate_switch_figures,$(RATE_SWITCH_BROKEN_NETLIST))
	$(SIM_SDF_CHECK) $(RATE_SWITCH_BROKEN_NETLIST)/run.log --files 9 > $(RATE_SWITCH_BROKEN_NETLIST)/annotation.txt; \
	  status=$$?; tail -1 $(RATE_SWITCH_BROKEN_NETLIST)/annotation.txt | tee -a $(RATE_SWITCH_SUMMARY); exit $$status
	echo "== broken mux on the netlist at $(RATE_SWITCH_BROKEN_CORNER): fails as expected" >> $(RATE_SWITCH_SUMMARY)

# Duty cycle
# Rise and fall delays of both word clocks from the top's pins to every port's mux output and lane flops,
# flat with sign-off's parasitics of both levels, one corner a session
CLOCK_DUTY := $(CHECKS)/clock_duty
CLOCK_DUTY_CORNERS ?= SS TT FF
# Cell outputs between the port pin and the mux output, in clock order, as LABEL:PIN with % for full or half;
# each may invert the clock
CLOCK_DUTY_POINTS ?= and:u_rate_mux/u_and_%/u_cell/Y or:u_rate_mux/u_or_rate/u_cell/Y

# $(1) corner, $(2) port netlist, $(3) report name without its ending, $(4) port parasitics, where not sign-off's
clock_duty_run = DUTY_CORNER=$(1) DUTY_LIBS="$(call corner_libs,$(1)) $(SRAM_LIB)" DUTY_POINTS="$(CLOCK_DUTY_POINTS)" \
  DUTY_PORT_NETLIST=$(2) DUTY_TOP_NETLIST=$(TOP_FINAL)/dalkey_ssr.v \
  DUTY_PORT_SPEF=$(or $(4),$(PORT_SIGNOFF)/parasitics/$(1).spef) DUTY_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(1).spef \
  DUTY_SDC=$(abspath constraints/dalkey_ssr_full.sdc) DUTY_OUT=$(3).txt \
  $(PNR_RUN) scripts/clock_duty.tcl > $(3).log 2>&1

.PHONY: clock-duty clock-duty-fails

clock-duty:
	$(call port_built_on,$(TOP_PORT)/ssr_port.gds,$(PORT_FINAL)/ssr_port.gds)
	mkdir -p $(CLOCK_DUTY)
	status=0; \
	for corner in $(CLOCK_DUTY_CORNERS); do \
	  $(call clock_duty_run,$${corner},$(PORT_FINAL)/ssr_port.v,$(CLOCK_DUTY)/$${corner}) || status=1; \
	  grep -q "^Clock duty done $$corner" $(CLOCK_DUTY)/$$corner.txt \
	    || { echo "no figures from $$corner"; tail -5 $(CLOCK_DUTY)/$$corner.log; status=1; }; \
	  sed -n '/^lclk_full (period/,/^$$/p;/shortest phase at/p' $(CLOCK_DUTY)/$$corner.txt; \
	done; \
	exit $$status

# Broken input: the port's test mux cell under another name, in its netlist and parasitics. The run must fail
# on that cell's output, and not on another point of the mux.
CLOCK_DUTY_BROKEN := $(CLOCK_DUTY)/broken

clock-duty-fails:
	mkdir -p $(CLOCK_DUTY_BROKEN)
	sed -f tests/cases/rate_mux_test_cell_renamed.sed $(PORT_FINAL)/ssr_port.v > $(CLOCK_DUTY_BROKEN)/ssr_port.v
	sed -f tests/cases/rate_mux_test_cell_renamed.sed $(PORT_SIGNOFF)/parasitics/SS.spef > $(CLOCK_DUTY_BROKEN)/SS.spef
	! cmp -s $(PORT_FINAL)/ssr_port.v $(CLOCK_DUTY_BROKEN)/ssr_port.v
	! cmp -s $(PORT_SIGNOFF)/parasitics/SS.spef $(CLOCK_DUTY_BROKEN)/SS.spef
	$(call expect_failure,$(call clock_duty_run,SS,$(CLOCK_DUTY_BROKEN)/ssr_port.v,$(CLOCK_DUTY_BROKEN)/run,$(CLOCK_DUTY_BROKEN)/SS.spef),Clock duty FAIL SS: no pin u_port0/.*u_test_mux.*u_cell/Y,$(CLOCK_DUTY_BROKEN)/run.txt)
