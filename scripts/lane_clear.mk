# Lane reset of one lane clock edge, at the port's pins in test mode: tests/lane_clear/lane_clear_tb.sv gives
# a 12 ns pulse on rst_lane_n over a single tclk edge once a trial, at every word position of a frame, and
# fails on any stub of a frame sent before the pulse that leaves the port more than 6 cclk edges after it.
LANE_CLEAR := $(BUILD)/lane_clear
LANE_CLEAR_BROKEN := $(BUILD)/lane_clear_broken

# One run: $(1) folder, then FILE=COPY pairs in $(2)
lane_clear_run = mkdir -p $(1) \
  && sh tests/lane_clear/file_list.sh $(2) > $(1)/files.f \
  && (cd $(1) && rm -f run.log && $(call SIM_BENCH,files.f,lane_clear_tb,$(SIM_SEED)) $(SIM_ONE_THREAD) > run.log 2>&1) \
  && grep -q "^LANE CLEAR PASS" $(1)/run.log

lane_clear_summary = grep -E "^lane clear|^  lane|^LANE CLEAR|^ERROR" $(1)/run.log

.PHONY: check-lane-clear check-lane-clear-fails
check-lane-clear:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	status=0; \
	$(call lane_clear_run,$(LANE_CLEAR),) || status=1; \
	$(call lane_clear_summary,$(LANE_CLEAR)) || { tail -5 $(LANE_CLEAR)/run.log; status=1; }; \
	exit $$status

# The formatter's clear no longer empties valid_product, in every lane (the module is changed; the port
# draw's survivor 16 is the same change in lane 6 alone): a stub in the first stage at a one-cycle clear
# then reaches the lane FIFO and leaves the port
check-lane-clear-fails:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	mkdir -p $(LANE_CLEAR_BROKEN)
	sed -f tests/cases/formatter_clear_kept.sed $(RTL_FOLDER)/ssr_stub_formatter.sv > $(LANE_CLEAR_BROKEN)/ssr_stub_formatter.sv
	! cmp -s $(RTL_FOLDER)/ssr_stub_formatter.sv $(LANE_CLEAR_BROKEN)/ssr_stub_formatter.sv
	test $$(diff $(RTL_FOLDER)/ssr_stub_formatter.sv $(LANE_CLEAR_BROKEN)/ssr_stub_formatter.sv | grep -c '^>') -eq 1 \
	  || { echo "the sed changed more than one line"; exit 1; }
	$(call expect_failure,$(call lane_clear_run,$(LANE_CLEAR_BROKEN),rtl/ssr_stub_formatter.sv=$(LANE_CLEAR_BROKEN)/ssr_stub_formatter.sv),lane [0-8]: stub of crossing [0-9]*. sent before the lane reset,$(LANE_CLEAR_BROKEN)/run.log)
