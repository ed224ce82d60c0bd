# Flat timing of the routed top with the eight ports linked in as netlists: each mode at SS for setup and
# hold, and at TT and FF for hold, one corner a session
FLAT := $(BUILD)/flat
FLAT_INPUTS := $(FLAT)/inputs
FLAT_REPORTS := $(FLAT)/timing
FLAT_BROKEN := $(FLAT)/broken
FLAT_MODES ?= full half shift
FLAT_CORNERS ?= SS TT FF

# Sign-off's whole runs of both levels. Each wrote the final netlist of the layout it judged, its
# parasitics at every corner (CORNER.spef) and, for each mode and corner, the constraints as it read them.
PORT_SIGNOFF ?= $(BUILD)/signoff/ssr_port
TOP_SIGNOFF ?= $(BUILD)/signoff/dalkey_ssr

# $(1) mode, $(2) corner, $(3) constraints, $(4) port parasitics, $(5) report name without its ending,
# $(6) top parasitics and $(7) budget references, where not the copied ones
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call corner_libs,$(2)) $(SRAM_LIB)" \
  FLAT_CHECKS="$$([ $(2) = SS ] && echo setup hold || echo hold)" \
  FLAT_PORT_NETLIST=$(FLAT_INPUTS)/ssr_port/final.v FLAT_PORT_SPEF=$(4) \
  FLAT_TOP_NETLIST=$(FLAT_INPUTS)/dalkey_ssr/final.v FLAT_TOP_SPEF=$(or $(6),$(FLAT_INPUTS)/dalkey_ssr/$(2).spef) \
  FLAT_REFERENCES=$(or $(7),$(FLAT_INPUTS)/references/$(1)_$(2).txt) \
  FLAT_SDC=$(abspath $(3)) FLAT_OUT=$(5).txt FLAT_PATHS=$(5)_paths.txt \
  $(PNR_RUN) scripts/flat_timing.tcl > $(5).log 2>&1

# Sign-off's run must have judged the layout that stands in the level's final folder now.
# $(1) sign-off run, $(2) the level's DEF, $(3) its GDS where that must have been judged too
signoff_judged = $(PYTHON) scripts/signoff_run.py judged $(1) $(2) $(3)

# The top must have been built on the port's present layout, which both runs then share.
# $(1) the port GDS that the top was built on, $(2) the port's GDS now
port_built_on = cmp -s $(1) $(2) || (echo "the top was built on another port GDS than $(2)"; false)

.PHONY: flat-timing-copy flat-timing flat-timing-fails

# A later run of sign-off empties its folder, so the netlists, parasitics and references are copied first
# and timed from the copy. FLAT_KEEP=1 times the copy taken before.
flat-timing-copy:
ifeq ($(FLAT_KEEP),)
	$(call port_built_on,$(TOP_PORT)/ssr_port.gds,$(PORT_FINAL)/ssr_port.gds)
	$(call signoff_judged,$(PORT_SIGNOFF),$(PORT_FINAL)/ssr_port.def)
	$(call signoff_judged,$(TOP_SIGNOFF),$(TOP_FINAL)/dalkey_ssr.def)
	mkdir -p $(FLAT_INPUTS)/ssr_port $(FLAT_INPUTS)/dalkey_ssr $(FLAT_INPUTS)/references
	for pair in ssr_port:$(PORT_SIGNOFF) dalkey_ssr:$(TOP_SIGNOFF); do \
	  level=$${pair%%:*}; run=$${pair#*:}; \
	  cp -p $$run/layout/final.v $(FLAT_INPUTS)/$$level/final.v || exit 1; \
	  for corner in $(FLAT_CORNERS); do \
	    cp -p $$run/parasitics/$$corner.spef $(FLAT_INPUTS)/$$level/$$corner.spef || exit 1; \
	  done; \
	done
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(PYTHON) scripts/signoff_sdc.py references $(TOP_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	      > $(FLAT_INPUTS)/references/$${mode}_$$corner.txt || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/signoff_sdc.py references $(PORT_SIGNOFF)/timing/shift/FF/effective.sdc \
	  > $(FLAT_INPUTS)/references/ssr_port_shift_FF.txt
endif
	ls -l --time-style=+%F.%H:%M:%S $(FLAT_INPUTS)/*/final.v $(FLAT_INPUTS)/*/*.spef
	cd $(FLAT_INPUTS) && sha256sum */*.spef | sed 's|^\(.\{16\}\)[^ ]*|\1|'
	head -50 $(FLAT_INPUTS)/references/*.txt

flat-timing: flat-timing-copy
	mkdir -p $(FLAT_REPORTS)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    report=$(FLAT_REPORTS)/$${mode}_$$corner; \
	    $(call flat_run,$${mode},$${corner},constraints/dalkey_ssr_$${mode}.sdc,$(FLAT_INPUTS)/ssr_port/$${corner}.spef,$${report}) \
	      || status=1; \
	    grep -E "^  (setup|hold) wns|budgets count|^  FAIL|^Flat timing (pass|FAIL)" $$report.txt \
	      || { echo "no report from $$mode $$corner"; tail -5 $$report.log; status=1; }; \
	    grep -q "^Flat timing pass" $$report.txt || status=1; \
	  done; \
	done; \
	exit $$status

# Broken inputs: a cclk period cut to 700 ps, a port SPEF that holds no nets, one that is not there, the SS
# extraction read at FF, the top's SPEF as the port's, a top reference pin inside a port, and a port GDS
# other than the one the top was built on
flat-timing-fails: flat-timing-copy
	mkdir -p $(FLAT_BROKEN)
	sed -f tests/cases/dalkey_ssr_full_short_cclk.sed constraints/dalkey_ssr_full.sdc \
	  > $(FLAT_BROKEN)/dalkey_ssr_full_short_cclk.sdc
	! cmp -s constraints/dalkey_ssr_full.sdc $(FLAT_BROKEN)/dalkey_ssr_full_short_cclk.sdc
	$(call expect_failure,$(call flat_run,full,SS,$(FLAT_BROKEN)/dalkey_ssr_full_short_cclk.sdc,$(FLAT_INPUTS)/ssr_port/SS.spef,$(FLAT_BROKEN)/short_cclk),Flat timing FAIL full SS: setup wns,$(FLAT_BROKEN)/short_cclk.txt)
	mkdir -p $(FLAT_BROKEN)/FF
	cp tests/cases/ssr_port_no_nets.spef $(FLAT_BROKEN)/FF/FF.spef
	$(call expect_failure,$(call flat_run,full,FF,constraints/dalkey_ssr_full.sdc,$(FLAT_BROKEN)/FF/FF.spef,$(FLAT_BROKEN)/no_nets),loaded drivers have no parasitics,$(FLAT_BROKEN)/no_nets.txt)
	$(call expect_failure,$(call flat_run,full,FF,constraints/dalkey_ssr_full.sdc,$(FLAT_BROKEN)/ssr_port_missing.spef,$(FLAT_BROKEN)/missing),FAIL input FLAT_PORT_SPEF is missing,$(FLAT_BROKEN)/missing.txt)
	$(call expect_failure,$(call flat_run,full,FF,constraints/dalkey_ssr_full.sdc,$(FLAT_INPUTS)/ssr_port/FF.spef,$(FLAT_BROKEN)/slow_spef,$(FLAT_INPUTS)/dalkey_ssr/SS.spef),FAIL FLAT_TOP_SPEF is not the FF extraction,$(FLAT_BROKEN)/slow_spef.txt)
	$(call expect_failure,$(call flat_run,full,FF,constraints/dalkey_ssr_full.sdc,$(FLAT_INPUTS)/dalkey_ssr/FF.spef,$(FLAT_BROKEN)/top_spef_as_port),FAIL FLAT_PORT_SPEF is of dalkey_ssr,$(FLAT_BROKEN)/top_spef_as_port.txt)
	awk '$$1 == "cclk" { print "tclk u_port6/" $$2 }' $(FLAT_INPUTS)/references/ssr_port_shift_FF.txt \
	  > $(FLAT_BROKEN)/references_in_port.txt
	test -s $(FLAT_BROKEN)/references_in_port.txt
	$(call expect_failure,$(call flat_run,shift,FF,constraints/dalkey_ssr_shift.sdc,$(FLAT_INPUTS)/ssr_port/FF.spef,$(FLAT_BROKEN)/reference_in_port,,$(FLAT_BROKEN)/references_in_port.txt),FAIL reference pin u_port6/.* of tclk lies in a port,$(FLAT_BROKEN)/reference_in_port.txt)
	cp $(TOP_PORT)/ssr_port.gds $(FLAT_BROKEN)/ssr_port.gds
	printf x >> $(FLAT_BROKEN)/ssr_port.gds
	$(call expect_failure,$(call port_built_on,$(TOP_PORT)/ssr_port.gds,$(FLAT_BROKEN)/ssr_port.gds) > $(FLAT_BROKEN)/port_gds.txt 2>&1,built on another port GDS,$(FLAT_BROKEN)/port_gds.txt)
