# Drop counts of the port RTL: each case of tests/drop_count/drop_count_tb.sv in a run of its own, judged on
# its PASS line. The power-up case runs again with each reset pin released 20 ns after the other.
DROP_COUNT := $(BUILD)/drop_count
DROP_COUNT_BROKEN := $(BUILD)/drop_count_broken
DROP_COUNT_CASES ?= traffic wrap resets rate stop scan power_up
DROP_COUNT_RELEASES ?= lane_late core_late

# One run: $(1) folder, $(2) plusargs, then FILE=COPY pairs in $(3)
drop_count_run = mkdir -p $(1) \
  && sh tests/drop_count/file_list.sh $(3) > $(1)/files.f \
  && printf '%s\n' $(2) >> $(1)/files.f \
  && (cd $(1) && rm -f run.log && $(call SIM_BENCH,files.f,drop_count_tb,$(SIM_SEED)) $(SIM_ONE_THREAD) > run.log 2>&1) \
  && grep -q "^DROP COUNT PASS" $(1)/run.log

drop_count_summary = grep -E "^drop count|^capture gate|^  (answers|change)|^DROP COUNT|^ERROR|: DROP_COUNT|capture edges|dropped" $(1)/run.log

.PHONY: check-drop-count check-drop-count-fails
check-drop-count:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	status=0; \
	for name in $(DROP_COUNT_CASES); do \
	  $(call drop_count_run,$(DROP_COUNT)/$$name,+case=$$name,) || status=1; \
	  $(call drop_count_summary,$(DROP_COUNT)/$$name) || { tail -5 $(DROP_COUNT)/$$name/run.log; status=1; }; \
	done; \
	for order in $(DROP_COUNT_RELEASES); do \
	  $(call drop_count_run,$(DROP_COUNT)/power_up_$$order,+case=power_up +release=$$order,) || status=1; \
	  $(call drop_count_summary,$(DROP_COUNT)/power_up_$$order) || status=1; \
	done; \
	exit $$status

# The change flag held for one lane cycle instead of four: the copy then misses the last change of a burst.
# A count that stops at 16'hFFFF: case wrap then waits for the wrap until its time-out.
check-drop-count-fails:
	mkdir -p $(DROP_COUNT_BROKEN)/saturates
	sed -f tests/cases/drop_flag_one_cycle.sed $(RTL_FOLDER)/ssr_lane_fifo.sv > $(DROP_COUNT_BROKEN)/ssr_lane_fifo.sv
	! cmp -s $(RTL_FOLDER)/ssr_lane_fifo.sv $(DROP_COUNT_BROKEN)/ssr_lane_fifo.sv
	$(call expect_failure,$(call drop_count_run,$(DROP_COUNT_BROKEN)/traffic,+case=traffic,rtl/ssr_lane_fifo.sv=$(DROP_COUNT_BROKEN)/ssr_lane_fifo.sv),DROP_COUNT [0-8] reads [0-9a-f]*. [0-9]* cclk edges after the lane moved on,$(DROP_COUNT_BROKEN)/traffic/run.log)
	sed -f tests/cases/drop_count_saturates.sed $(RTL_FOLDER)/ssr_lane_fifo.sv > $(DROP_COUNT_BROKEN)/saturates/ssr_lane_fifo.sv
	! cmp -s $(RTL_FOLDER)/ssr_lane_fifo.sv $(DROP_COUNT_BROKEN)/saturates/ssr_lane_fifo.sv
	$(call expect_failure,$(call drop_count_run,$(DROP_COUNT_BROKEN)/wrap,+case=wrap,rtl/ssr_lane_fifo.sv=$(DROP_COUNT_BROKEN)/saturates/ssr_lane_fifo.sv),DROP COUNT FAIL: time-out,$(DROP_COUNT_BROKEN)/wrap/run.log)

# Capture gates of the drop counts' copies, on the same bench. Its gate watch runs in every case above too:
# no capture edge outside the core reset and scan_en later than 3 cclk edges after the fourth lane edge
# that follows a lane's last change. Case quiet needs stretches with no capture edge at both rates, case
# late_cclk a copy brought to the lane's count by the core reset alone.
CAPTURE_GATE := $(BUILD)/capture_gate
CAPTURE_GATE_BROKEN := $(BUILD)/capture_gate_broken
CAPTURE_GATE_CASES ?= quiet late_cclk

.PHONY: check-capture-gate check-capture-gate-fails
check-capture-gate:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	status=0; \
	for name in $(CAPTURE_GATE_CASES); do \
	  $(call drop_count_run,$(CAPTURE_GATE)/$$name,+case=$$name,) || status=1; \
	  grep -E "^capture|^ERROR|^DROP COUNT|capture edges in|^late cclk" $(CAPTURE_GATE)/$$name/run.log \
	    || { tail -5 $(CAPTURE_GATE)/$$name/run.log; status=1; }; \
	done; \
	exit $$status

# The synchronized flag forced high in every lane (the draw's survivor 14 in all lanes): the gates never
# shut. The enable without its core reset term (survivor 91): the copies keep their counts from before cclk
# stopped.
check-capture-gate-fails:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	mkdir -p $(CAPTURE_GATE_BROKEN)
	for name in capture_flag_stuck capture_without_reset; do \
	  sed -f tests/cases/$$name.sed $(RTL_FOLDER)/ssr_port_regs.sv > $(CAPTURE_GATE_BROKEN)/$$name.sv || exit 1; \
	  ! cmp -s $(RTL_FOLDER)/ssr_port_regs.sv $(CAPTURE_GATE_BROKEN)/$$name.sv || { echo "$$name.sed changed nothing"; exit 1; }; \
	done
	$(call expect_failure,$(call drop_count_run,$(CAPTURE_GATE_BROKEN)/flag_stuck,+case=quiet,rtl/ssr_port_regs.sv=$(CAPTURE_GATE_BROKEN)/capture_flag_stuck.sv),lane [0-8]: capture edge [0-9]* cclk edges after its change flag's fourth lane edge,$(CAPTURE_GATE_BROKEN)/flag_stuck/run.log)
	$(call expect_failure,$(call drop_count_run,$(CAPTURE_GATE_BROKEN)/without_reset,+case=late_cclk,rtl/ssr_port_regs.sv=$(CAPTURE_GATE_BROKEN)/capture_without_reset.sv),late cclk: DROP_COUNT [0-8] reads [0-9a-f]* after the core reset. the lane holds,$(CAPTURE_GATE_BROKEN)/without_reset/run.log)
