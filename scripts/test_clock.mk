# Both clock roots of the top in test mode, scan off: tests/test_clock/test_clock_tb.sv runs the top's RTL on
# tclk (10 ns) with cclk and hclk stopped low, stopped high or running at their own periods, one run a case.
# A run passes when the AHB slave answers, a bc0 starts the packets and stubs reach the sector streams and the
# counters, all on tclk's edges.
TEST_CLOCK := $(BUILD)/test_clock
TEST_CLOCK_BROKEN := $(BUILD)/test_clock_broken
TEST_CLOCK_CASES := stopped_low stopped_high running

# One run: $(1) folder, $(2) case, then FILE=COPY pairs in $(3)
test_clock_run = mkdir -p $(1) \
  && sh tests/test_clock/file_list.sh $(3) > $(1)/files.f \
  && (cd $(1) && rm -f run.log && $(call SIM_BENCH,files.f,test_clock_tb,$(SIM_SEED)) $(SIM_ONE_THREAD) +case=$(2) \
    > run.log 2>&1) \
  && grep -q "^TEST CLOCK PASS" $(1)/run.log

test_clock_summary = grep -E "^test clock|^TEST CLOCK|^ERROR" $(1)/run.log

.PHONY: check-test-clock check-test-clock-fails
check-test-clock:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	status=0; \
	for case in $(TEST_CLOCK_CASES); do \
	  $(call test_clock_run,$(TEST_CLOCK)/$$case,$$case,) || status=1; \
	  $(call test_clock_summary,$(TEST_CLOCK)/$$case) || { tail -5 $(TEST_CLOCK)/$$case/run.log; status=1; }; \
	done; \
	exit $$status

# Pin A of one test clock mux's inverter held at 0, which makes that root clk | tclk in test mode: survivor 23
# of the sign-off's mutant draw on u_cclk_mux, and the same change on u_hclk_mux. The case with both clocks
# stopped high holds the root at 1, and the running case adds the service clock's edges while tclk is low, so
# both must fail, and on the mutated side first. Stopped low, the root is tclk exactly and the run passes.
# $(1) mutated side, $(2) the other side, $(3) case, $(4) expected ERROR line
define test_clock_expect
	$(call expect_failure,$(call test_clock_run,$(TEST_CLOCK_BROKEN)/$(1)/$(3),$(3),rtl/dalkey_ssr.sv=$(TEST_CLOCK_BROKEN)/$(1)/dalkey_ssr.sv),$(4),$(TEST_CLOCK_BROKEN)/$(1)/$(3)/run.log)
	grep -m 1 "^ERROR" $(TEST_CLOCK_BROKEN)/$(1)/$(3)/run.log | grep -q "$(1) logic: " \
	  || { echo "$(1) mux, $(3): the first error is not on $(1) logic"; exit 1; }
	! grep -q "$(2) logic: " $(TEST_CLOCK_BROKEN)/$(1)/$(3)/run.log \
	  || { echo "$(1) mux, $(3): the run also fails on $(2) logic"; exit 1; }
endef

# The sed must switch that instance alone to a copy of the mux that differs at pin A only
# $(1) mutated side
define test_clock_break
	mkdir -p $(TEST_CLOCK_BROKEN)/$(1)
	sed -f tests/cases/$(1)_mux_select_held.sed $(RTL_FOLDER)/dalkey_ssr.sv > $(TEST_CLOCK_BROKEN)/$(1)/dalkey_ssr.sv
	diff $(RTL_FOLDER)/dalkey_ssr.sv $(TEST_CLOCK_BROKEN)/$(1)/dalkey_ssr.sv > $(TEST_CLOCK_BROKEN)/$(1)/top.diff; \
	  test $$(grep -c '^<' $(TEST_CLOCK_BROKEN)/$(1)/top.diff) -eq 1 \
	  && grep -q '^< *ssr_test_clock_mux u_$(1)_mux ($$' $(TEST_CLOCK_BROKEN)/$(1)/top.diff \
	  || { echo "the sed did not switch u_$(1)_mux alone to another module"; exit 1; }
	sed -n '/^module ssr_test_clock_mux_held /,/^endmodule/p' $(TEST_CLOCK_BROKEN)/$(1)/dalkey_ssr.sv \
	  > $(TEST_CLOCK_BROKEN)/$(1)/mux_copy.sv
	grep -q "^ *\.A (1'b0),$$" $(TEST_CLOCK_BROKEN)/$(1)/mux_copy.sv \
	  || { echo "the copy of the mux has no inverter input held at 0"; exit 1; }
	sed -n '/^module ssr_test_clock_mux /,/^endmodule/p' $(RTL_FOLDER)/ssr_test_clock_mux.sv \
	  > $(TEST_CLOCK_BROKEN)/$(1)/mux_original.sv
	sed "s/^module ssr_test_clock_mux_held /module ssr_test_clock_mux /; s/\.A (1'b0),/.A (test_mode),/" \
	  $(TEST_CLOCK_BROKEN)/$(1)/mux_copy.sv | cmp -s - $(TEST_CLOCK_BROKEN)/$(1)/mux_original.sv \
	  || { echo "the copy of the mux differs from ssr_test_clock_mux in more than pin A of u_invert"; exit 1; }
endef

check-test-clock-fails:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	$(call test_clock_break,cclk)
	$(call test_clock_expect,cclk,hclk,stopped_high,cclk logic: no packet on sector 0 within)
	$(call test_clock_expect,cclk,hclk,running,cclk logic: sector 0 packet of crossing 1 starts [0-9]* tclk cycles after bc0)
	$(call test_clock_break,hclk)
	$(call test_clock_expect,hclk,cclk,stopped_high,hclk logic: read of 4000.* ended with OKAY)
	$(call test_clock_expect,hclk,cclk,running,hclk logic: ERROR response to 4000)
