# Hand-off of both levels to the chip, from the layouts that sign-off judged: for each level the routed
# database, GDS, abstract, timing models, final netlists, parasitics and constraints, with a manifest. The
# top's timing models are then compared with flat timing at the top's pins.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := full half shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_WORK := $(FLAT)/handoff
# The output load that the constraints set, at which the models' clock-to-output tables are read
HANDOFF_LOAD_FF := 10
# The constraints' on-chip variation. The model writer derates the checks but not the clock-to-output and
# clock tree arcs, which take these factors after it.
HANDOFF_EARLY := 0.95
HANDOFF_LATE := 1.05
# Largest optimism of a model arc against flat timing, for the interpolation of the output tables
HANDOFF_TOLERANCE_PS := 1
# Bounded by a maximum delay from the pin alone, so flat timing has no arc to compare
HANDOFF_UNCOMPARED := bc0,rst_core_n,rst_lane_n

.PHONY: handoff handoff-levels handoff-inputs handoff-port handoff-top handoff-compare

# The release's levels: the ECO's port and the top
handoff:
	$(MAKE) --no-print-directory handoff-levels $(LEVELS)

handoff-levels: handoff-port handoff-top handoff-compare
	cd $(HANDOFF) && { \
	  printf "file\tbytes\tsha256\n"; \
	  find . -type f ! -name manifest.tsv | sed 's|^\./||' | sort | while read -r file; do \
	    printf "%s\t%s\t%s\n" "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -d' ' -f1)"; \
	  done; \
	} > manifest.tsv
	wc -l $(HANDOFF)/manifest.tsv
	cat $(HANDOFF)/sources.txt

# Both sign-off runs must have judged the layouts in the final folders, and the top must have been built
# on the port's present views and GDS, which its merged GDS carries.
handoff-inputs:
	$(call signoff_judged,$(PORT_SIGNOFF),$(PORT_FINAL)/ssr_port.def,$(PORT_FINAL)/ssr_port.gds)
	$(call signoff_judged,$(TOP_SIGNOFF),$(TOP_FINAL)/dalkey_ssr.def,$(TOP_FINAL)/dalkey_ssr.gds)
	for file in ssr_port.lef ssr_port_SS.lib ssr_port_TT.lib ssr_port_FF.lib; do \
	  cmp -s $(TOP_PORT)/$$file $(PORT_VIEWS)/$$file \
	    || { echo "the top was built on another $$file than $(PORT_VIEWS) holds"; exit 1; }; \
	done
	$(call port_built_on,$(TOP_PORT)/ssr_port.gds,$(PORT_FINAL)/ssr_port.gds)
	$(PYTHON_EXE) scripts/gds_cell.py $(TOP_FINAL)/dalkey_ssr.gds ssr_port $(PORT_FINAL)/ssr_port.gds $(KIT_GDS)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/ssr_port $(HANDOFF)/dalkey_ssr $(HANDOFF_WORK)
	{ \
	  echo "ssr_port: $(PORT_RESULTS)/6_final.odb, $(PORT_FINAL), $(PORT_VIEWS)"; \
	  echo "  sign-off $(PORT_SIGNOFF): $$($(PYTHON) scripts/signoff_run.py verdict $(PORT_SIGNOFF))"; \
	  echo "dalkey_ssr: $(TOP_RESULTS)/6_final.odb, $(TOP_FINAL), port views $(TOP_PORT)"; \
	  echo "  sign-off $(TOP_SIGNOFF): $$($(PYTHON) scripts/signoff_run.py verdict $(TOP_SIGNOFF))"; \
	} > $(HANDOFF)/sources.txt

# Files of one level: $(1) level, $(2) routed database, $(3) final folder, $(4) sign-off run, $(5) abstract
# to write, or nothing, $(6) libraries beside the corner's cells
define handoff_level
	cp -p $(2) $(HANDOFF)/$(1)/$(1).odb
	cp -p $(3)/$(1).def $(3)/$(1).gds $(HANDOFF)/$(1)/
	HANDOFF_DB=$(2) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_supplies.v \
	HANDOFF_LEF=$(5) $(PNR_RUN) scripts/handoff_netlists.tcl > $(HANDOFF_WORK)/$(1)_netlists.log 2>&1 \
	  || { tail $(HANDOFF_WORK)/$(1)_netlists.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  cp -p $(4)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    name=$(1)_$${mode}_$$corner; \
	    $(PYTHON) scripts/signoff_sdc.py standalone constraints/$(1)_$$mode.sdc \
	      $(4)/timing/$$mode/$$corner/effective.sdc "$(1), $$mode mode, as sign-off read it at $$corner" \
	      $(HANDOFF)/$(1)/$$name.sdc SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner \
	      SIGNOFF_ROLE=$(call corner_role,$$corner) || exit 1; \
	    $(call handoff_sdc_check,$(2),$(HANDOFF)/$(1)/$$name.sdc,$(call corner_libs,$${corner}) $(6),$(HANDOFF_WORK)/$${name},$(4)/timing/$$mode/$$corner/effective.sdc) \
	      || exit 1; \
	  done; \
	done
endef

# Each standalone SDC, read back on the routed level in a session without sign-off's variables, must give
# the constraints that sign-off read, clock latencies included.
# $(1) routed database, $(2) SDC, $(3) libraries, $(4) output name without its ending, $(5) sign-off's
handoff_sdc_check = if HANDOFF_DB=$(1) HANDOFF_SDC=$(2) HANDOFF_LIBS="$(3)" HANDOFF_WRITTEN=$(4)_written.sdc \
    $(PNR_RUN) scripts/handoff_sdc.tcl > $(4)_written.log 2>&1; then \
    $(PYTHON) scripts/signoff_sdc.py same $(4)_written.sdc $(5); \
  else \
    echo "$(2) was not read back, see $(4)_written.log"; false; \
  fi > $(4)_same.txt 2>&1; \
  status=$$?; cat $(4)_same.txt; [ $$status = 0 ]

handoff-port: handoff-inputs
	$(call handoff_level,ssr_port,$(PORT_RESULTS)/6_final.odb,$(PORT_FINAL),$(PORT_SIGNOFF),,)
	cp -p $(PORT_VIEWS)/ssr_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(PORT_VIEWS)/ssr_port_$(corner).lib) \
	  $(HANDOFF)/ssr_port/

# The top's models: one a mode and corner, each in a session with that corner alone, from the mode's
# constraints without set_driving_cell, which would count the slow library's driver into every arc. The
# ports are linked in as netlists, because their views carry no derate and the model writer does not
# derate a partition's own checks.
handoff-top: handoff-inputs flat-timing-copy
	$(call handoff_level,dalkey_ssr,$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL),$(TOP_SIGNOFF),$(HANDOFF)/dalkey_ssr/dalkey_ssr.lef,$(SRAM_LIB) $(TOP_PORT)/ssr_port_$$corner.lib)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    name=dalkey_ssr_$${mode}_$$corner; \
	    grep -v "^ *set_driving_cell" $(HANDOFF)/dalkey_ssr/$$name.sdc > $(HANDOFF_WORK)/$${name}_model.sdc; \
	    $(call handoff_model,$${mode},$${corner},$(HANDOFF_WORK)/$${name}_model.sdc,$$name,$(HANDOFF_WORK)/$${name}_raw.lib) \
	      || { tail $(HANDOFF_WORK)/$${name}_raw.log; exit 1; }; \
	    $(PYTHON) scripts/model_pins.py derate $(HANDOFF_WORK)/$${name}_raw.lib $(HANDOFF_EARLY) $(HANDOFF_LATE) \
	      $(HANDOFF)/dalkey_ssr/$$name.lib || exit 1; \
	  done; \
	done

# One block model written flat: $(1) mode, $(2) corner, $(3) constraints, $(4) library name, $(5) output
handoff_model = FLAT_MODE=$(1) FLAT_LIBS="$(call corner_libs,$(2)) $(SRAM_LIB)" \
  FLAT_PORT_NETLIST=$(FLAT_INPUTS)/ssr_port/final.v FLAT_PORT_SPEF=$(FLAT_INPUTS)/ssr_port/$(2).spef \
  FLAT_TOP_NETLIST=$(FLAT_INPUTS)/dalkey_ssr/final.v FLAT_TOP_SPEF=$(FLAT_INPUTS)/dalkey_ssr/$(2).spef \
  FLAT_SDC=$(3) MODEL_NAME=$(4) MODEL_LIB=$(5) $(PNR_RUN) scripts/flat_model.tcl > $(5:.lib=).log 2>&1

# The models against flat timing at the top's pins, each mode and corner, with the flat run's netlists and
# parasitics. Both sides see ideal edges at the pins and the constraints' output load.
handoff-compare: handoff-top flat-timing-copy
	runs=""; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    name=dalkey_ssr_$${mode}_$$corner; \
	    $(call handoff_flat_arcs,$${mode},$${corner},$(HANDOFF)/dalkey_ssr/$$name.lib,$(HANDOFF)/dalkey_ssr/$$name.sdc,$(HANDOFF_WORK)/$${name}) \
	      || exit 1; \
	    runs="$$runs $$mode+$$corner:$(HANDOFF_WORK)/$${name}_arcs.txt:$(HANDOFF_WORK)/$${name}_flat.txt"; \
	  done; \
	done; \
	$(PYTHON) scripts/model_pins.py compare $(HANDOFF)/dalkey_ssr/model_against_flat.rst $(HANDOFF_TOLERANCE_PS) \
	  $(HANDOFF_UNCOMPARED) $$runs

# A model's arcs and the same arcs timed flat: $(1) mode, $(2) corner, $(3) model, $(4) the mode's standalone
# SDC, $(5) output name without its ending
define handoff_flat_arcs
$(PYTHON) scripts/model_pins.py arcs $(3) $(HANDOFF_LOAD_FF) > $(5)_arcs.txt \
  && grep -v "^ *set_\(driving_cell\|input_delay\|output_delay\)" $(4) > $(5)_flat.sdc \
  && { FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call corner_libs,$(2)) $(SRAM_LIB)" \
    FLAT_PORT_NETLIST=$(FLAT_INPUTS)/ssr_port/final.v FLAT_PORT_SPEF=$(FLAT_INPUTS)/ssr_port/$(2).spef \
    FLAT_TOP_NETLIST=$(FLAT_INPUTS)/dalkey_ssr/final.v FLAT_TOP_SPEF=$(FLAT_INPUTS)/dalkey_ssr/$(2).spef \
    FLAT_SDC=$(5)_flat.sdc PINS_ARCS=$(5)_arcs.txt PINS_OUT=$(5)_flat.txt $(PNR_RUN) scripts/flat_pins.tcl \
    > $(5)_flat.log 2>&1 || { tail $(5)_flat.log; false; }; } \
  && grep "^Pin arcs" $(5)_flat.log
endef

# Models without the derate must fail the comparison: the top's model as it was written before, from the
# routed top with the ports' views, and the flat model before its delay arcs are derated. Both at full FF.
HANDOFF_BROKEN := $(HANDOFF_WORK)/broken
.PHONY: handoff-compare-fails
handoff-compare-fails:
	mkdir -p $(HANDOFF_BROKEN)
	VIEW_LIBS="$(call corner_libs,FF) $(SRAM_LIB) $(TOP_PORT)/ssr_port_FF.lib" VIEW_DB=$(TOP_RESULTS)/6_final.odb \
	VIEW_SPEF=$(HANDOFF)/dalkey_ssr/dalkey_ssr_FF.spef VIEW_SDC=$(HANDOFF_WORK)/dalkey_ssr_full_FF_model.sdc \
	VIEW_NAME=dalkey_ssr_full_FF VIEW_LIB=$(HANDOFF_BROKEN)/views_full_FF.lib VIEW_LEF= \
	  $(PNR_RUN) flow/scripts/write_views.tcl > $(HANDOFF_BROKEN)/views_full_FF.log 2>&1
	$(call handoff_flat_arcs,full,FF,$(HANDOFF_BROKEN)/views_full_FF.lib,$(HANDOFF)/dalkey_ssr/dalkey_ssr_full_FF.sdc,$(HANDOFF_BROKEN)/views_full_FF)
	$(call expect_failure,$(PYTHON) scripts/model_pins.py compare $(HANDOFF_BROKEN)/views_full_FF.rst \
	  $(HANDOFF_TOLERANCE_PS) $(HANDOFF_UNCOMPARED) full+FF:$(HANDOFF_BROKEN)/views_full_FF_arcs.txt:$(HANDOFF_BROKEN)/views_full_FF_flat.txt \
	  > $(HANDOFF_BROKEN)/views_full_FF.txt 2>&1,FAIL full FF: input setup,$(HANDOFF_BROKEN)/views_full_FF.txt)
	$(call handoff_flat_arcs,full,FF,$(HANDOFF_WORK)/dalkey_ssr_full_FF_raw.lib,$(HANDOFF)/dalkey_ssr/dalkey_ssr_full_FF.sdc,$(HANDOFF_BROKEN)/raw_full_FF)
	$(call expect_failure,$(PYTHON) scripts/model_pins.py compare $(HANDOFF_BROKEN)/raw_full_FF.rst \
	  $(HANDOFF_TOLERANCE_PS) $(HANDOFF_UNCOMPARED) full+FF:$(HANDOFF_BROKEN)/raw_full_FF_arcs.txt:$(HANDOFF_BROKEN)/raw_full_FF_flat.txt \
	  > $(HANDOFF_BROKEN)/raw_full_FF.txt 2>&1,FAIL full FF: output late,$(HANDOFF_BROKEN)/raw_full_FF.txt)

# The same check must find one budget changed: 4000 ps outside the block at the test inputs cut to 3999
.PHONY: handoff-sdc-fails
handoff-sdc-fails:
	mkdir -p $(HANDOFF_WORK)/broken
	sed '/test_inputs$$/s/-max 4000/-max 3999/' $(HANDOFF)/dalkey_ssr/dalkey_ssr_shift_FF.sdc \
	  > $(HANDOFF_WORK)/broken/dalkey_ssr_shift_FF.sdc
	! cmp -s $(HANDOFF)/dalkey_ssr/dalkey_ssr_shift_FF.sdc $(HANDOFF_WORK)/broken/dalkey_ssr_shift_FF.sdc
	$(call expect_failure,$(call handoff_sdc_check,$(TOP_RESULTS)/6_final.odb,$(HANDOFF_WORK)/broken/dalkey_ssr_shift_FF.sdc,$(call corner_libs,FF) $(SRAM_LIB) $(TOP_PORT)/ssr_port_FF.lib,$(HANDOFF_WORK)/broken/shift_FF,$(TOP_SIGNOFF)/timing/shift/FF/effective.sdc),differs from,$(HANDOFF_WORK)/broken/shift_FF_same.txt)

# The same check must fail on the port's shift file at FF with the reads of SIGNOFF_ROLE put back as the
# constraints have them. Read without sign-off's variables, that file gives tclk the slow lead. The target
# reads the release's levels, as make handoff does.
.PHONY: handoff-latency-fails handoff-latency-levels
handoff-latency-fails:
	$(MAKE) --no-print-directory handoff-latency-levels $(LEVELS)

handoff-latency-levels:
	mkdir -p $(HANDOFF_BROKEN)
	sed -e '/^# The variables that sign-off set at this corner/,/^$$/d' \
	  -e 's/\[dict exists \$$signoff_environment \([^]]*\)\]/[info exists ::env(\1)]/' \
	  -e 's/\[dict get \$$signoff_environment \([^]]*\)\]/$$::env(\1)/' \
	  $(HANDOFF)/ssr_port/ssr_port_shift_FF.sdc > $(HANDOFF_BROKEN)/ssr_port_shift_FF.sdc
	grep -q 'info exists ::env(' $(HANDOFF_BROKEN)/ssr_port_shift_FF.sdc
	! grep -q signoff_environment $(HANDOFF_BROKEN)/ssr_port_shift_FF.sdc
	$(call expect_failure,$(call handoff_sdc_check,$(PORT_RESULTS)/6_final.odb,$(HANDOFF_BROKEN)/ssr_port_shift_FF.sdc,$(call corner_libs,FF),$(HANDOFF_BROKEN)/ssr_port_shift_FF,$(PORT_SIGNOFF)/timing/shift/FF/effective.sdc),differs from .* in .*set_clock_latency,$(HANDOFF_BROKEN)/ssr_port_shift_FF_same.txt)
