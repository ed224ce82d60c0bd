# Register clock gates of release 1.2: the bin writers' fill counts and the bridge's answer registers, each
# block beside an ungated copy of itself on $(RTL_FOLDER), top-level bench runs with shadows of the ungated
# registers, and the gates' timing on a routed top
REGISTER_GATES := $(BUILD)/register_gates
REGISTER_GATES_BROKEN := $(BUILD)/register_gates_broken
REGISTER_GATE_TESTS ?= workload resets ahb_errors constants

# Ungated copies of both blocks, as release 1.1 clocked their registers; each substitution must have hit
define ungated_copies
	mkdir -p $(1)
	sed -f tests/clock_gates/ungated_bin_writer.sed $(RTL_FOLDER)/ssr_bin_writer.sv > $(1)/ssr_bin_writer_ungated.sv
	sed -f tests/clock_gates/ungated_reg_bridge.sed $(RTL_FOLDER)/ssr_reg_bridge.sv > $(1)/ssr_reg_bridge_ungated.sv
	grep -q "^module ssr_bin_writer_ungated (" $(1)/ssr_bin_writer_ungated.sv
	grep -q "^module ssr_reg_bridge_ungated (" $(1)/ssr_reg_bridge_ungated.sv
	! grep -q "posedge count_clock" $(1)/ssr_bin_writer_ungated.sv \
	  || { echo "the fill counts are still on the gated clock in the ungated copy"; exit 1; }
	! grep -q "posedge answer_clock" $(1)/ssr_reg_bridge_ungated.sv \
	  || { echo "the answers are still on the gated clock in the ungated copy"; exit 1; }
endef

# One unit bench, a single command: $(1) count or answer, $(2) folder, then FILE=COPY pairs in $(3)
gate_bench = mkdir -p $(2)/$(1) \
  && sh tests/clock_gates/gate_file_list.sh $(1) $(2)/copies $(3) > $(2)/$(1)/files.f \
  && (cd $(2)/$(1) && rm -f run.log && $(call SIM_BENCH,files.f,$(1)_gate_tb,$(SIM_SEED)) $(SIM_ONE_THREAD) > run.log 2>&1)

# A top-level bench run, a single command: $(1) test, $(2) folder, then FILE=COPY pairs in $(3). It passes on
# its PASS line and exit status, with every shadow's report clean.
top_gate_run = mkdir -p $(2) \
  && { sh tests/clock_gates/file_list.sh $(1) $(3) | grep -v -e memory_clock_check.sv -e output_unknown_check.sv; \
    echo "$(CURDIR)/tests/clock_gates/register_gate_check.sv"; } > $(2)/files.f \
  && (cd $(2) && rm -f run.log && $(call SIM_BENCH,files.f,dalkey_ssr_tb,$(SIM_SEED)) $(SIM_ONE_THREAD) > run.log 2>&1) \
  && grep -q "^BENCH PASS" $(2)/run.log \
  && test $$(grep -c "^COUNT CHECK .*, 0 mismatches, 0 unknown clock events," $(2)/run.log) -eq 8 \
  && grep -q "^ANSWER CHECK .*, 0 mismatches, 0 cycles of port data outside an acknowledge," $(2)/run.log

define register_gate_run
	$(call top_gate_run,$(1),$(REGISTER_GATES)/top_$(1),) \
	  || { grep -E "^(COUNT|ANSWER) CHECK|rror" $(REGISTER_GATES)/top_$(1)/run.log | head -20; exit 1; }
	grep -E "^test |^(COUNT|ANSWER) CHECK" $(REGISTER_GATES)/top_$(1)/run.log

endef

.PHONY: check-register-gates check-register-gates-fails
check-register-gates:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	$(call ungated_copies,$(REGISTER_GATES)/copies)
	$(call gate_bench,count,$(REGISTER_GATES),) || { tail -20 $(REGISTER_GATES)/count/run.log; exit 1; }
	grep -E "^count gate|^COUNT GATE" $(REGISTER_GATES)/count/run.log
	grep -q "^COUNT GATE PASS" $(REGISTER_GATES)/count/run.log
	$(call gate_bench,answer,$(REGISTER_GATES),) || { tail -20 $(REGISTER_GATES)/answer/run.log; exit 1; }
	grep -E "^answer gate|^ANSWER GATE" $(REGISTER_GATES)/answer/run.log
	grep -q "^ANSWER GATE PASS" $(REGISTER_GATES)/answer/run.log
	$(foreach test,$(REGISTER_GATE_TESTS),$(call register_gate_run,$(test)))

# Each bench must fail on its broken gate: the count gate shut by a clear alone (in the unit bench and the
# top-level bench with its shadows), and the answer gate opened a cycle after the request is seen
check-register-gates-fails:
	$(call ungated_copies,$(REGISTER_GATES_BROKEN)/copies)
	sed -f tests/cases/count_gate_without_bin_clear.sed $(RTL_FOLDER)/ssr_bin_writer.sv \
	  > $(REGISTER_GATES_BROKEN)/ssr_bin_writer.sv
	! cmp -s $(RTL_FOLDER)/ssr_bin_writer.sv $(REGISTER_GATES_BROKEN)/ssr_bin_writer.sv
	$(call expect_failure,$(call gate_bench,count,$(REGISTER_GATES_BROKEN),rtl/ssr_bin_writer.sv=$(REGISTER_GATES_BROKEN)/ssr_bin_writer.sv),fill count: entry,$(REGISTER_GATES_BROKEN)/count/run.log)
	sed -f tests/cases/answer_gate_without_request.sed $(RTL_FOLDER)/ssr_reg_bridge.sv \
	  > $(REGISTER_GATES_BROKEN)/ssr_reg_bridge.sv
	! cmp -s $(RTL_FOLDER)/ssr_reg_bridge.sv $(REGISTER_GATES_BROKEN)/ssr_reg_bridge.sv
	$(call expect_failure,$(call gate_bench,answer,$(REGISTER_GATES_BROKEN),rtl/ssr_reg_bridge.sv=$(REGISTER_GATES_BROKEN)/ssr_reg_bridge.sv),answer in an access: .*(first cycle of the access),$(REGISTER_GATES_BROKEN)/answer/run.log)
	$(call expect_failure,$(call top_gate_run,workload,$(REGISTER_GATES_BROKEN)/top_workload,rtl/ssr_bin_writer.sv=$(REGISTER_GATES_BROKEN)/ssr_bin_writer.sv),u_count_gate_check: fill count,$(REGISTER_GATES_BROKEN)/top_workload/run.log)

# Timing of the register gates on a routed top (results/ and port/ as the flow leaves them): slews on the
# cclk tree against the clock trees' slew limit, each gate's clock pin against its registers, its enable at
# every corner, the paths into and out of the gated registers, and the hold buffers in front of the answer
# registers. Passes on every corner's PASS line.
GATE_TIMING_LAYOUT ?= $(TOP_WORK)
GATE_TIMING_NAME ?= top
GATE_TIMING_MODES ?= full
GATE_TIMING_DB ?= $(GATE_TIMING_LAYOUT)/results/asap7/dalkey_ssr/base/6_final.odb
GATE_TIMING := $(BUILD)/gate_timing

# One mode at one corner: $(1) mode, $(2) corner, $(3) database, $(4) output name
define gate_timing_run
	GATE_TIMING_TITLE="$(GATE_TIMING_NAME) $(1)" GATE_TIMING_CORNER=$(2) GATE_TIMING_LIB_DIR=$(LIB_DIR) \
	  GATE_TIMING_PORT_LIB=$(GATE_TIMING_LAYOUT)/port/ssr_port_$(2).lib GATE_TIMING_DB=$(3) \
	  GATE_TIMING_SPEF=$(GATE_TIMING_LAYOUT)/results/asap7/dalkey_ssr/base/6_final.spef \
	  GATE_TIMING_SDC=$(abspath constraints/dalkey_ssr_$(1).sdc) GATE_TIMING_OUT=$(4).txt \
	  GATE_TIMING_TREE_SLEW=$(CLOCK_TREE_SLEW_LIMIT) FLOW_SCRIPTS=$(abspath flow/scripts) \
	  $(PNR_RUN) tests/clock_gates/gate_timing.tcl > $(4).log 2>&1 \
	  && grep -q "^GATE TIMING PASS" $(4).txt
endef

# The clock trees' slew limit, as the top's clock tree settings give it (the tree builder aims under it)
CLOCK_TREE_SLEW_LIMIT := $(shell sed -n 's/^export CLOCK_TREE_MAX_SLEW = //p' flow/dalkey_ssr/clock_tree.mk)

.PHONY: gate-timing gate-timing-fails
gate-timing:
	test -n "$(CLOCK_TREE_SLEW_LIMIT)" || { echo "no CLOCK_TREE_MAX_SLEW in flow/dalkey_ssr/clock_tree.mk"; exit 1; }
	mkdir -p $(GATE_TIMING)
	test -f $(GATE_TIMING_DB) && test -f $(GATE_TIMING_LAYOUT)/results/asap7/dalkey_ssr/base/6_final.spef \
	  || { echo "no routed top with parasitics in $(GATE_TIMING_LAYOUT)"; exit 1; }
	status=0; \
	for mode in $(GATE_TIMING_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    out=$(GATE_TIMING)/$(GATE_TIMING_NAME)_$${mode}_$$corner; \
	    $(call gate_timing_run,$$mode,$$corner,$(GATE_TIMING_DB),$$out) || status=1; \
	    sed -n '1,/^$$/p;/^GATE TIMING/p' $$out.txt || status=1; \
	  done; \
	done; \
	exit $$status

# A chain of buffers in front of one count gate's enable must fail its setup at SS
gate-timing-fails:
	mkdir -p $(GATE_TIMING)/broken
	BREAK_DB=$(GATE_TIMING_DB) BREAK_OUT=$(GATE_TIMING)/broken/late_enable.odb \
	  $(PNR_RUN) tests/cases/count_gate_late_enable.tcl > $(GATE_TIMING)/broken/late_enable_break.log 2>&1 \
	  || { tail $(GATE_TIMING)/broken/late_enable_break.log; exit 1; }
	$(call expect_failure,$(call gate_timing_run,full,SS,$(GATE_TIMING)/broken/late_enable.odb,$(GATE_TIMING)/broken/late_enable),GATE TIMING FAIL .*u_bin_writer0/u_count_gate/u_cell enable setup slack -,$(GATE_TIMING)/broken/late_enable.txt)
