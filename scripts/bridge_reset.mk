# Register bridge across hresetn, at the top's pins in service mode: tests/bridge_reset/bridge_reset_tb.sv gives
# hresetn over two hclk edges while an access is in flight and starts an access in the first cycle after the
# release, with cclk running (case 1), stopped before the cclk side can see the request and restarted after
# the new access (case 2) or within it (case 3), stopped at the edge where the old access ends OKAY (case 4)
# and stopped anywhere in the old access (case 5). A run passes when no access ends OKAY with cclk stopped,
# the first access ends OKAY with cclk running, every ERROR comes at once or at the 64-cycle time-out, and
# every read returns its own register's value and every write reported done is read back.
BRIDGE_RESET := $(BUILD)/bridge_reset
BRIDGE_RESET_BROKEN := $(BUILD)/bridge_reset_broken

# One run: $(1) folder, then FILE=COPY pairs in $(2)
bridge_reset_run = mkdir -p $(1) \
  && sh tests/bridge_reset/file_list.sh $(2) > $(1)/files.f \
  && (cd $(1) && rm -f run.log && $(call SIM_BENCH,files.f,bridge_reset_tb,$(SIM_SEED)) $(SIM_ONE_THREAD) > run.log 2>&1) \
  && grep -q "^BRIDGE RESET PASS" $(1)/run.log

bridge_reset_summary = grep -E "^bridge reset|^BRIDGE RESET|^ERROR" $(1)/run.log

.PHONY: check-bridge-reset check-bridge-reset-fails
check-bridge-reset:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	status=0; \
	$(call bridge_reset_run,$(BRIDGE_RESET),) || status=1; \
	$(call bridge_reset_summary,$(BRIDGE_RESET)) || { tail -5 $(BRIDGE_RESET)/run.log; status=1; }; \
	exit $$status

# Release 1.3.1's bridge under hresetn (commit bd17ef2): the hclk side goes straight to IDLE with its request
# low, whatever the cclk side still holds. With the acknowledge of the old access still up and cclk stopped,
# the first access after hresetn then ends OKAY at once on that stale acknowledge, with the old access's data.
check-bridge-reset-fails:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	mkdir -p $(BRIDGE_RESET_BROKEN)
	sed -f tests/cases/bridge_hresetn_to_idle.sed $(RTL_FOLDER)/ssr_reg_bridge.sv > $(BRIDGE_RESET_BROKEN)/ssr_reg_bridge.sv
	test $$(diff $(RTL_FOLDER)/ssr_reg_bridge.sv $(BRIDGE_RESET_BROKEN)/ssr_reg_bridge.sv | grep -c '^>') -eq 2 \
	  || { echo "the sed did not change the two assignments of the hresetn branch"; exit 1; }
	sed -n '/^ *if (!hresetn) begin$$/,/^ *end else begin$$/p' $(BRIDGE_RESET_BROKEN)/ssr_reg_bridge.sv \
	  > $(BRIDGE_RESET_BROKEN)/hresetn_branch.sv
	grep -q "^ *state <= IDLE;$$" $(BRIDGE_RESET_BROKEN)/hresetn_branch.sv \
	  && grep -q "^      request_level <= 1'b0;$$" $(BRIDGE_RESET_BROKEN)/hresetn_branch.sv \
	  && ! grep -q "core_in_reset\|DRAIN" $(BRIDGE_RESET_BROKEN)/hresetn_branch.sv \
	  || { echo "the hresetn branch of the copy does not go to IDLE with the request low"; exit 1; }
	$(call expect_failure,$(call bridge_reset_run,$(BRIDGE_RESET_BROKEN),rtl/ssr_reg_bridge.sv=$(BRIDGE_RESET_BROKEN)/ssr_reg_bridge.sv),case 4 round [0-9]*: first access after hresetn.* ended OKAY after [0-9]* wait cycles with cclk stopped,$(BRIDGE_RESET_BROKEN)/run.log)
