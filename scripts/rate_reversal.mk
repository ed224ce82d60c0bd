# Rate writes that turn a port's rate back while its mux switches. tests/rate_reversal/rate_reversal_tb.sv
# writes CONTROL three or four times with the lane soft reset set, or writes 32'h2 and 32'h3 and asserts
# rst_core_n 1 to 13 cclk cycles later for 16 to 20 ns, and fails on both mux enables on at once, a phase at
# lclk under half a full-rate period, STATUS not settled on the last rate within 1 us, or the mux not on
# lclk_full alone within 1 us after a core reset.
RATE_REVERSAL := $(BUILD)/rate_reversal
RATE_REVERSAL_BROKEN := $(BUILD)/rate_reversal_broken
RATE_REVERSAL_RESET_AT_ONCE := $(BUILD)/rate_reversal_reset_at_once
RATE_REVERSAL_RESET_HOLD_SHORT := $(BUILD)/rate_reversal_reset_hold_short

# One run: $(1) folder, then FILE=COPY pairs in $(2)
rate_reversal_run = mkdir -p $(1) \
  && sh tests/rate_reversal/file_list.sh $(2) > $(1)/files.f \
  && (cd $(1) && rm -f run.log && $(call SIM_BENCH,files.f,rate_reversal_tb,$(SIM_SEED)) $(SIM_ONE_THREAD) > run.log 2>&1) \
  && grep -q "^RATE REVERSAL PASS" $(1)/run.log

rate_reversal_summary = grep -E "^rate reversal|^RATE REVERSAL" $(1)/run.log

.PHONY: check-rate-reversal check-rate-reversal-fails
check-rate-reversal:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	status=0; \
	$(call rate_reversal_run,$(RATE_REVERSAL),) || status=1; \
	$(call rate_reversal_summary,$(RATE_REVERSAL)) || { tail -5 $(RATE_REVERSAL)/run.log; status=1; }; \
	exit $$status

# Release 1.4's select, which follows every CONTROL write at once: a write that turns the rate back during a
# switch then turns both enables on. Release 1.5's core reset, which clears the select at once, and the
# reset's bound on the select hold cut to 4 cycles: a core reset early in a switch to half rate then turns
# the select back while the switch is in progress, and both enables on.
check-rate-reversal-fails:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	mkdir -p $(RATE_REVERSAL_BROKEN) $(RATE_REVERSAL_RESET_AT_ONCE) $(RATE_REVERSAL_RESET_HOLD_SHORT)
	sed -f tests/cases/rate_select_not_held.sed $(RTL_FOLDER)/ssr_port_regs.sv > $(RATE_REVERSAL_BROKEN)/ssr_port_regs.sv
	! cmp -s $(RTL_FOLDER)/ssr_port_regs.sv $(RATE_REVERSAL_BROKEN)/ssr_port_regs.sv
	$(call expect_failure,$(call rate_reversal_run,$(RATE_REVERSAL_BROKEN),rtl/ssr_port_regs.sv=$(RATE_REVERSAL_BROKEN)/ssr_port_regs.sv),both enables on,$(RATE_REVERSAL_BROKEN)/run.log)
	sed -f tests/cases/rate_select_reset_at_once.sed $(RTL_FOLDER)/ssr_port_regs.sv > $(RATE_REVERSAL_RESET_AT_ONCE)/ssr_port_regs.sv
	! cmp -s $(RTL_FOLDER)/ssr_port_regs.sv $(RATE_REVERSAL_RESET_AT_ONCE)/ssr_port_regs.sv
	$(call expect_failure,$(call rate_reversal_run,$(RATE_REVERSAL_RESET_AT_ONCE),rtl/ssr_port_regs.sv=$(RATE_REVERSAL_RESET_AT_ONCE)/ssr_port_regs.sv),both enables on,$(RATE_REVERSAL_RESET_AT_ONCE)/run.log)
	sed -f tests/cases/rate_select_reset_hold_short.sed $(RTL_FOLDER)/ssr_port_regs.sv > $(RATE_REVERSAL_RESET_HOLD_SHORT)/ssr_port_regs.sv
	! cmp -s $(RTL_FOLDER)/ssr_port_regs.sv $(RATE_REVERSAL_RESET_HOLD_SHORT)/ssr_port_regs.sv
	$(call expect_failure,$(call rate_reversal_run,$(RATE_REVERSAL_RESET_HOLD_SHORT),rtl/ssr_port_regs.sv=$(RATE_REVERSAL_RESET_HOLD_SHORT)/ssr_port_regs.sv),both enables on,$(RATE_REVERSAL_RESET_HOLD_SHORT)/run.log)

# Break-before-make of the rate mux under the select hold, by formal proof on the RTL with ideal and skewed
# synchronizers. The script also runs release 1.4's select and the select held on STATUS alone, which must
# not prove, and passes only when every result is the expected one.
RATE_SELECT_PROOF := $(CHECKS)/proofs/rate_select

.PHONY: check-rate-select-proof
check-rate-select-proof:
	mkdir -p $(RATE_SELECT_PROOF)
	sh tb/proofs/run_rate_select.sh $(RATE_SELECT_PROOF)
