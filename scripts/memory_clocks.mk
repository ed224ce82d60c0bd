# Gated memory clocks: the bin memory bench against the macro on an ungated clock, and top-level bench runs
# with each bin memory compared with an ungated copy and its gates' edges counted, on $(RTL_FOLDER)
MEMORY_CLOCKS := $(BUILD)/memory_clocks
MEMORY_CLOCKS_BROKEN := $(BUILD)/memory_clocks_broken
MEMORY_CLOCK_TESTS ?= workload resets age_window lane_burst

# A bench run passes on its PASS line and exit status, with the report of all eight memories
define memory_bench_run
	mkdir -p $(MEMORY_CLOCKS)/$(1)
	sh tests/clock_gates/file_list.sh $(1) > $(MEMORY_CLOCKS)/$(1)/files.f
	(cd $(MEMORY_CLOCKS)/$(1) && rm -f run.log && $(call SIM_BENCH,files.f,dalkey_ssr_tb,$(SIM_SEED)) \
	  $(SIM_ONE_THREAD) > run.log 2>&1) || { tail -20 $(MEMORY_CLOCKS)/$(1)/run.log; exit 1; }
	grep -q "^BENCH PASS" $(MEMORY_CLOCKS)/$(1)/run.log
	test $$(grep -c "^MEMORY CHECK .*, 0 missed, 0 extra, 0 read data mismatches, 0 unknown clock events" \
	  $(MEMORY_CLOCKS)/$(1)/run.log) -eq 8 || { grep "MEMORY CHECK" $(MEMORY_CLOCKS)/$(1)/run.log; exit 1; }
	grep "^OUTPUT CHECK .*, 0 with an unknown output" $(MEMORY_CLOCKS)/$(1)/run.log

endef

.PHONY: check-memory-clocks check-memory-clocks-fails
check-memory-clocks:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	mkdir -p $(MEMORY_CLOCKS)/unit
	sh tests/clock_gates/file_list.sh unit > $(MEMORY_CLOCKS)/unit/files.f
	(cd $(MEMORY_CLOCKS)/unit && rm -f run.log && $(call SIM_BENCH,files.f,bin_memory_tb,$(SIM_SEED)) \
	  $(SIM_ONE_THREAD) > run.log 2>&1) || { tail -20 $(MEMORY_CLOCKS)/unit/run.log; exit 1; }
	grep -E "^bin memory|^BIN MEMORY PASS|^MEMORY CHECK" $(MEMORY_CLOCKS)/unit/run.log
	grep -q "^BIN MEMORY PASS" $(MEMORY_CLOCKS)/unit/run.log
	$(foreach test,$(MEMORY_CLOCK_TESTS),$(call memory_bench_run,$(test)))

# The write gate opened by the read enable: the bin memory bench must fail on it
check-memory-clocks-fails:
	mkdir -p $(MEMORY_CLOCKS_BROKEN)
	sed -f tests/cases/bin_ram_write_gate_on_read_enable.sed $(RTL_FOLDER)/ssr_bin_ram.sv \
	  > $(MEMORY_CLOCKS_BROKEN)/ssr_bin_ram.sv
	! cmp -s $(RTL_FOLDER)/ssr_bin_ram.sv $(MEMORY_CLOCKS_BROKEN)/ssr_bin_ram.sv
	sh tests/clock_gates/file_list.sh unit rtl/ssr_bin_ram.sv=$(MEMORY_CLOCKS_BROKEN)/ssr_bin_ram.sv \
	  > $(MEMORY_CLOCKS_BROKEN)/files.f
	$(call expect_failure,(cd $(MEMORY_CLOCKS_BROKEN) && rm -f run.log \
	  && $(call SIM_BENCH,files.f,bin_memory_tb,$(SIM_SEED)) $(SIM_ONE_THREAD) > run.log 2>&1),BIN MEMORY FAIL,$(MEMORY_CLOCKS_BROKEN)/run.log)

# Timing around the bin memories of a routed top (its folder holds results/ and port/ as the flow leaves
# them): clock arrivals, gate enables, memory inputs and read data, each mode at each corner
MEMORY_TIMING_LAYOUT ?= $(TOP_WORK)
MEMORY_TIMING_NAME ?= top
MEMORY_TIMING_MODES ?= full shift
MEMORY_TIMING := $(BUILD)/memory_timing

.PHONY: memory-timing
memory-timing:
	mkdir -p $(MEMORY_TIMING)
	test -f $(MEMORY_TIMING_LAYOUT)/results/asap7/dalkey_ssr/base/6_final.odb \
	  && test -f $(MEMORY_TIMING_LAYOUT)/results/asap7/dalkey_ssr/base/6_final.spef \
	  || { echo "no routed top with parasitics in $(MEMORY_TIMING_LAYOUT)"; exit 1; }
	status=0; \
	for mode in $(MEMORY_TIMING_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    out=$(MEMORY_TIMING)/$(MEMORY_TIMING_NAME)_$${mode}_$$corner; \
	    MEMORY_TIMING_TITLE="$(MEMORY_TIMING_NAME) $$mode" MEMORY_TIMING_CORNER=$$corner MEMORY_TIMING_LIB_DIR=$(LIB_DIR) \
	      MEMORY_TIMING_PORT_LIB=$(MEMORY_TIMING_LAYOUT)/port/ssr_port_$$corner.lib \
	      MEMORY_TIMING_DB=$(MEMORY_TIMING_LAYOUT)/results/asap7/dalkey_ssr/base/6_final.odb \
	      MEMORY_TIMING_SPEF=$(MEMORY_TIMING_LAYOUT)/results/asap7/dalkey_ssr/base/6_final.spef \
	      MEMORY_TIMING_SDC=$(abspath constraints/dalkey_ssr_$$mode.sdc) MEMORY_TIMING_OUT=$$out.txt \
	      $(PNR_RUN) tests/clock_gates/memory_timing.tcl > $$out.log 2>&1 || status=1; \
	    sed -n '1,/^$$/p' $$out.txt || status=1; \
	  done; \
	done; \
	exit $$status

# What the memories' feed buffers do to the column's register arrivals, placement parasitics, full mode
.PHONY: memory-tap-load
memory-tap-load:
	mkdir -p $(MEMORY_TIMING)
	for corner in $(CHECK_CORNERS); do \
	  MEMORY_TIMING_CORNER=$$corner MEMORY_TIMING_LIB_DIR=$(LIB_DIR) \
	    MEMORY_TIMING_PORT_LIB=$(MEMORY_TIMING_LAYOUT)/port/ssr_port_$$corner.lib \
	    MEMORY_TIMING_DB=$(MEMORY_TIMING_LAYOUT)/results/asap7/dalkey_ssr/base/6_final.odb \
	    MEMORY_TIMING_SDC=$(abspath constraints/dalkey_ssr_full.sdc) MEMORY_TIMING_RC=$(ASAP7)/setRC.tcl \
	    $(PNR_RUN) tests/clock_gates/memory_tap_load.tcl > $(MEMORY_TIMING)/$(MEMORY_TIMING_NAME)_tap_load_$$corner.log 2>&1 \
	    || { tail $(MEMORY_TIMING)/$(MEMORY_TIMING_NAME)_tap_load_$$corner.log; exit 1; }; \
	  grep "column registers" $(MEMORY_TIMING)/$(MEMORY_TIMING_NAME)_tap_load_$$corner.log || exit 1; \
	done
