# Own checks of the targets that sign-off does not measure: clock insertion and skew, the SLVT share, a
# four-state simulation after reset, the shortest power-up reset and the rate switch under traffic. Each
# has a target that must fail on a broken input from tests/cases/.
CHECKS := $(BUILD)/checks
CHECK_CORNERS ?= SS TT FF

.PHONY: own-checks own-checks-fail
own-checks: check-clock-targets check-clock-targets-top check-vt-share check-four-state check-power-up check-rate-switch
own-checks-fail: check-clock-targets-fails check-vt-share-fails check-four-state-fails check-power-up-fails \
  check-power-up-worst-fails check-rate-switch-fails

# Expects the command in $(1) to fail, and its report $(3) to hold a line matching $(2)
define expect_failure
	if $(1); then \
	  echo "the check passed a broken input, see $(3)"; exit 1; \
	fi; \
	grep -m 4 -- "$(2)" $(3) || { echo "the check failed, but not on '$(2)'"; tail $(3); exit 1; }; \
	echo "fails as expected"
endef

# Clock targets
# The routed port may be rewritten by a run in progress, so its database and parasitics are copied first
# and measured from the copy. One corner a session, in full and half rate.
CLOCK_PORT := $(CHECKS)/port
CLOCK_TOP := $(CHECKS)/top
CLOCK_REPORTS := $(CHECKS)/clock
CLOCK_PORT_MODES ?= full half
CLOCK_TOP_MODES ?= full half

clock_check = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_LIBS="$(3)" CLOCK_DB=$(4) CLOCK_SPEF=$(5) \
  CLOCK_SDC=$(abspath $(6)) CLOCK_PORT_LIB=$(7) CLOCK_OUT=$(8).txt \
  $(PNR_RUN) scripts/check_clock_targets.tcl > $(8).log 2>&1

.PHONY: check-clock-port-copy check-clock-targets check-clock-targets-top check-clock-targets-fails
check-clock-port-copy:
	mkdir -p $(CLOCK_PORT)
	test -f $(PORT_RESULTS)/6_final.odb && test -f $(PORT_RESULTS)/6_final.spef
	cp -p $(PORT_RESULTS)/6_final.odb $(CLOCK_PORT)/ssr_port_final.odb
	cp -p $(PORT_RESULTS)/6_final.spef $(CLOCK_PORT)/ssr_port_final.spef
	ls -l --time-style=+%F.%H:%M $(CLOCK_PORT)/ssr_port_final.odb $(CLOCK_PORT)/ssr_port_final.spef

check-clock-targets: check-clock-port-copy
	mkdir -p $(CLOCK_REPORTS)
	status=0; \
	for mode in $(CLOCK_PORT_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    $(call clock_check,port,$$corner,$(call corner_libs,$${corner}),$(CLOCK_PORT)/ssr_port_final.odb,$(CLOCK_PORT)/ssr_port_final.spef,constraints/ssr_port_$$mode.sdc,,$(CLOCK_REPORTS)/port_$${corner}_$$mode) \
	      || status=1; \
	    grep -E "^  |^Clock targets" $(CLOCK_REPORTS)/port_$${corner}_$$mode.txt \
	      || { echo "no report from port $$corner $$mode"; tail -5 $(CLOCK_REPORTS)/port_$${corner}_$$mode.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# The top with its routed database, parasitics and the port views it was built with.
# CLOCK_TOP_KEEP=1 measures the copy taken before.
check-clock-targets-top: check-clock-targets
	mkdir -p $(CLOCK_TOP) $(CLOCK_REPORTS)
ifeq ($(CLOCK_TOP_KEEP),)
	test -f $(TOP_RESULTS)/6_final.odb && test -f $(TOP_RESULTS)/6_final.spef \
	  || { echo "the top has no routed database with parasitics yet"; exit 1; }
	cp -p $(TOP_RESULTS)/6_final.odb $(CLOCK_TOP)/dalkey_ssr_final.odb
	cp -p $(TOP_RESULTS)/6_final.spef $(CLOCK_TOP)/dalkey_ssr_final.spef
	cp -p $(addprefix $(TOP_PORT)/,ssr_port_SS.lib ssr_port_TT.lib ssr_port_FF.lib) $(CLOCK_TOP)
endif
	ls -l --time-style=+%F.%H:%M $(CLOCK_TOP)
	status=0; \
	for mode in $(CLOCK_TOP_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    $(call clock_check,top,$$corner,$(call corner_libs,$${corner}) $(SRAM_LIB) $(CLOCK_TOP)/ssr_port_$${corner}.lib,$(CLOCK_TOP)/dalkey_ssr_final.odb,$(CLOCK_TOP)/dalkey_ssr_final.spef,constraints/dalkey_ssr_$$mode.sdc,$(CLOCK_TOP)/ssr_port_$${corner}.lib,$(CLOCK_REPORTS)/top_$${corner}_$$mode) \
	      || status=1; \
	    grep -E "^  |^Clock targets" $(CLOCK_REPORTS)/top_$${corner}_$$mode.txt \
	      || { echo "no report from top $$corner $$mode"; tail -5 $(CLOCK_REPORTS)/top_$${corner}_$$mode.log; status=1; }; \
	  done; \
	done; \
	exit $$status

check-clock-targets-fails: check-clock-port-copy
	mkdir -p $(CLOCK_REPORTS)
	BREAK_DB=$(CLOCK_PORT)/ssr_port_final.odb BREAK_OUT=$(CLOCK_REPORTS)/ssr_port_detour.odb \
	  $(PNR_RUN) tests/cases/clock_detour.tcl > $(CLOCK_REPORTS)/clock_detour.log 2>&1 \
	  || { tail $(CLOCK_REPORTS)/clock_detour.log; exit 1; }
	$(call expect_failure,$(call clock_check,port,SS,$(call corner_libs,SS),$(CLOCK_REPORTS)/ssr_port_detour.odb,$(CLOCK_PORT)/ssr_port_final.spef,constraints/ssr_port_full.sdc,,$(CLOCK_REPORTS)/detour_SS_full),Clock targets FAIL.*lane tree,$(CLOCK_REPORTS)/detour_SS_full.txt)

# SLVT share
# The port counts on its routed DEF, the top on its placed DEF with each port instance counted in
VT_PORT_DEF ?= $(PORT_RESULTS)/6_final.def
VT_TOP_DEF ?= $(TOP_WORK)/place/dalkey_ssr.def

.PHONY: check-vt-share check-vt-share-fails
check-vt-share: $(VT_TOP_DEF)
	mkdir -p $(CHECKS)/vt
	cp -p $(VT_PORT_DEF) $(CHECKS)/vt/ssr_port.def
	cp -p $(VT_TOP_DEF) $(CHECKS)/vt/dalkey_ssr.def
	status=0; \
	$(PYTHON) scripts/check_vt_share.py $(CHECKS)/vt/ssr_port.def --name "ssr_port routed" || status=1; \
	$(PYTHON) scripts/check_vt_share.py $(CHECKS)/vt/dalkey_ssr.def --name "dalkey_ssr placed" \
	  --block ssr_port=$(CHECKS)/vt/ssr_port.def || status=1; \
	exit $$status

check-vt-share-fails:
	mkdir -p $(CHECKS)/vt
	sed -f tests/cases/netlist_all_slvt.sed $(PORT_RESULTS)/6_final.v > $(CHECKS)/vt/ssr_port_slvt.v
	$(call expect_failure,$(PYTHON) scripts/check_vt_share.py $(CHECKS)/vt/ssr_port_slvt.v \
	  --name "ssr_port with SLVT cells" > $(CHECKS)/vt/ssr_port_slvt.txt,VT share FAIL,$(CHECKS)/vt/ssr_port_slvt.txt)

# Simulations
# SIM_BENCH, from the tool include, runs one bench: $(1) file list, $(2) top module, $(3) seed. A run
# passes on its bench's PASS line and exit status together.
SIM_SEED ?= 1

bench_command = (cd $(1) && rm -f run.log && $(call SIM_BENCH,files.f,$(2),$(SIM_SEED)) > run.log 2>&1)

define bench_run
	test -n '$(value SIM_BENCH)' || { echo "the tool include defines no SIM_BENCH"; exit 1; }
	$(call bench_command,$(1),$(2)); status=$$?; \
	  grep -E "$(3) (PASS|FAIL)" $(1)/run.log || tail -20 $(1)/run.log; \
	  [ $$status -eq 0 ] && grep -q "^$(3) PASS" $(1)/run.log
endef

# Power-up run: the bench's resets run, which starts with the shortest power-up reset, from an unknown
# start and from random two-state starts of the design
POWER_UP := $(CHECKS)/power_up
POWER_UP_BROKEN := $(CHECKS)/power_up_broken
POWER_UP_SEEDS ?= 1 2 3 4 5 6 7 8

define power_up_run
	(cd $(1) && rm -f run.log && $(call SIM_BENCH,files.f,dalkey_ssr_tb,$(SIM_SEED)) $(2) > run.log 2>&1); \
	  status=$$?; echo "$(notdir $(1)): $$(grep -E '^BENCH (PASS|FAIL)' $(1)/run.log || echo 'no verdict')"; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(1)/run.log
endef

.PHONY: check-power-up check-power-up-fails
check-power-up: check-power-up-worst
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_RANDOM_START)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_RANDOM_START"; exit 1; }
	mkdir -p $(POWER_UP)/unknown $(addprefix $(POWER_UP)/random_,$(POWER_UP_SEEDS))
	sh tests/power_up/file_list.sh > $(POWER_UP)/unknown/files.f
	status=0; \
	$(call power_up_run,$(POWER_UP)/unknown,) || status=1; \
	for seed in $(POWER_UP_SEEDS); do \
	  cp $(POWER_UP)/unknown/files.f $(POWER_UP)/random_$$seed/files.f; \
	  $(call power_up_run,$(POWER_UP)/random_$$seed,$(call SIM_RANDOM_START,$$seed,dalkey_ssr)) || status=1; \
	done; \
	exit $$status

# Worst starts of the rate muxes: each port on its own word clocks, started in one of the states of the mux
# and its select, and clock phases, that tests/power_up/rate_mux_search.py finds slowest to give the lane
# domain its edges.
# Passes on the bench's PASS line with every port reporting its lane clock edges.
POWER_UP_WORST := $(CHECKS)/power_up_worst
POWER_UP_WORST_BROKEN := $(CHECKS)/power_up_worst_broken
POWER_UP_SWEEP := $(CHECKS)/power_up_sweep
POWER_UP_SWEEP_SEEDS ?= $(shell seq 1 100)

worst_files = (sh tests/power_up/file_list.sh $(1); echo "$(abspath tests/power_up/power_up_worst_tb.sv)")

define worst_run
	(cd $(1) && rm -f run.log && $(call SIM_BENCH,files.f,power_up_worst_tb,$(SIM_SEED)) $(SIM_ONE_THREAD) $(2) \
	  > run.log 2>&1); status=$$?; \
	  grep -E "^POWER-UP port|^ERROR|^BENCH (PASS|FAIL)" $(1)/run.log || tail -20 $(1)/run.log; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(1)/run.log && [ $$(grep -c "^POWER-UP port" $(1)/run.log) -eq 8 ]
endef

.PHONY: check-power-up-worst check-power-up-worst-fails check-power-up-sweep
check-power-up-worst:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	mkdir -p $(POWER_UP_WORST)
	$(call worst_files) > $(POWER_UP_WORST)/files.f
	$(call worst_run,$(POWER_UP_WORST),)

# The same run with the power-up reset released at 4 ns, before the first mux output edge of the slowest
# start: the lane reset synchronizers of those ports see no edge while rst_lane_n is low
check-power-up-worst-fails:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH or SIM_ONE_THREAD"; exit 1; }
	mkdir -p $(POWER_UP_WORST_BROKEN)
	sed -f tests/cases/power_up_reset_4ns.sed tb/dalkey_ssr_tb.sv > $(POWER_UP_WORST_BROKEN)/dalkey_ssr_tb.sv
	! cmp -s tb/dalkey_ssr_tb.sv $(POWER_UP_WORST_BROKEN)/dalkey_ssr_tb.sv
	$(call worst_files,tb/dalkey_ssr_tb.sv=$(POWER_UP_WORST_BROKEN)/dalkey_ssr_tb.sv) > $(POWER_UP_WORST_BROKEN)/files.f
	$(call expect_failure,$(call worst_run,$(POWER_UP_WORST_BROKEN),),saw no edge while rst_lane_n was low,$(POWER_UP_WORST_BROKEN)/run.log)

# Random two-state starts of the whole design on the bench's own word clocks, whose phases the bench draws
# from its +seed, reported per port and summed up as the latest first edges, the fewest edges in reset and
# the shortest phases at the mux outputs. About 4 s a seed, so it stays out of check-power-up.
check-power-up-sweep:
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_RANDOM_START)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH, SIM_RANDOM_START or SIM_ONE_THREAD"; exit 1; }
	mkdir -p $(addprefix $(POWER_UP_SWEEP)/random_,$(POWER_UP_SWEEP_SEEDS))
	status=0; \
	for seed in $(POWER_UP_SWEEP_SEEDS); do \
	  $(call worst_files) > $(POWER_UP_SWEEP)/random_$$seed/files.f; \
	  { $(call worst_run,$(POWER_UP_SWEEP)/random_$$seed,+start=free +seed=$$seed $(call SIM_RANDOM_START,$$seed,dalkey_ssr)); } \
	    > $(POWER_UP_SWEEP)/random_$$seed/summary.txt || { cat $(POWER_UP_SWEEP)/random_$$seed/summary.txt; status=1; }; \
	done; \
	cat $(POWER_UP_SWEEP)/random_*/summary.txt | awk -f tests/power_up/sweep_summary.awk || status=1; \
	exit $$status

# The bridge takes an access while it sees the core in reset: the write right after the power-up reset
# must fail on its first data-phase cycle. The bench reports its errors as text, not through $error, so
# the run passes only on its PASS line.
check-power-up-fails:
	mkdir -p $(POWER_UP_BROKEN)
	sed -f tests/cases/bridge_takes_access_in_core_reset.sed $(RTL_FOLDER)/ssr_reg_bridge.sv > $(POWER_UP_BROKEN)/ssr_reg_bridge.sv
	! cmp -s $(RTL_FOLDER)/ssr_reg_bridge.sv $(POWER_UP_BROKEN)/ssr_reg_bridge.sv
	sh tests/power_up/file_list.sh rtl/ssr_reg_bridge.sv=$(POWER_UP_BROKEN)/ssr_reg_bridge.sv > $(POWER_UP_BROKEN)/files.f
	test -n '$(value SIM_BENCH)' || { echo "the tool include defines no SIM_BENCH"; exit 1; }
	$(call expect_failure,$(call bench_command,$(POWER_UP_BROKEN),dalkey_ssr_tb) \
	  && grep -q "^BENCH PASS" $(POWER_UP_BROKEN)/run.log,first cycle of the write after the power-up reset,$(POWER_UP_BROKEN)/run.log)

# Four-state run: no top output unknown once the resets have acted
FOUR_STATE := $(CHECKS)/four_state
FOUR_STATE_BROKEN := $(CHECKS)/four_state_broken

.PHONY: check-four-state check-four-state-fails
check-four-state:
	mkdir -p $(FOUR_STATE)
	sh tests/four_state/file_list.sh > $(FOUR_STATE)/files.f
	$(call bench_run,$(FOUR_STATE),four_state_tb,FOUR-STATE)

# Two broken inputs, each with one register left without reset, and each must fail on its own output: the
# AHB slave's hresp (asynchronous reset) and the sector stream's valid (synchronous core reset)
FOUR_STATE_AHB := $(FOUR_STATE_BROKEN)/ahb_hresp
FOUR_STATE_STREAM := $(FOUR_STATE_BROKEN)/stream_valid

check-four-state-fails:
	mkdir -p $(FOUR_STATE_AHB) $(FOUR_STATE_STREAM)
	sed -f tests/cases/ahb_hresp_no_reset.sed $(RTL_FOLDER)/ssr_ahb_slave.sv > $(FOUR_STATE_AHB)/ssr_ahb_slave.sv
	! cmp -s $(RTL_FOLDER)/ssr_ahb_slave.sv $(FOUR_STATE_AHB)/ssr_ahb_slave.sv
	sh tests/four_state/file_list.sh rtl/ssr_ahb_slave.sv=$(FOUR_STATE_AHB)/ssr_ahb_slave.sv \
	  > $(FOUR_STATE_AHB)/files.f
	sed -f tests/cases/stream_out_valid_no_reset.sed $(RTL_FOLDER)/ssr_stream_out.sv > $(FOUR_STATE_STREAM)/ssr_stream_out.sv
	! cmp -s $(RTL_FOLDER)/ssr_stream_out.sv $(FOUR_STATE_STREAM)/ssr_stream_out.sv
	sh tests/four_state/file_list.sh rtl/ssr_stream_out.sv=$(FOUR_STATE_STREAM)/ssr_stream_out.sv \
	  > $(FOUR_STATE_STREAM)/files.f
	test -n '$(value SIM_BENCH)' || { echo "the tool include defines no SIM_BENCH"; exit 1; }
	$(call expect_failure,$(call bench_command,$(FOUR_STATE_AHB),four_state_tb),hresp is unknown,$(FOUR_STATE_AHB)/run.log)
	! grep -q "sector[01]_[a-z]* is" $(FOUR_STATE_AHB)/run.log || { echo "the AHB case also fails on a stream output"; exit 1; }
	$(call expect_failure,$(call bench_command,$(FOUR_STATE_STREAM),four_state_tb),sector[01]_valid is unknown,$(FOUR_STATE_STREAM)/run.log)
	! grep -qE "(hresp|hreadyout|hrdata) is" $(FOUR_STATE_STREAM)/run.log || { echo "the stream case also fails on an AHB output"; exit 1; }

# Rate switch of port 5 under traffic. RATE_SWITCH_LEVEL=netlist runs the routed netlists of the top and
# the port in place of the RTL.
RATE_SWITCH := $(CHECKS)/rate_switch
RATE_SWITCH_BROKEN := $(CHECKS)/rate_switch_broken
RATE_SWITCH_LEVEL ?= rtl
RATE_SWITCH_CELLS ?= $(SCAN_SHIFT_CELLS)
RATE_SWITCH_NETLISTS ?= $(TOP_FINAL)/dalkey_ssr.v $(PORT_FINAL)/ssr_port.v $(RATE_SWITCH_CELLS)

.PHONY: check-rate-switch check-rate-switch-fails
check-rate-switch:
	mkdir -p $(RATE_SWITCH)
	$(if $(filter netlist,$(RATE_SWITCH_LEVEL)),$(MAKE) --no-print-directory $(RATE_SWITCH_CELLS))
	sh tests/rate_switch/file_list.sh $(RATE_SWITCH_LEVEL) \
	  $(if $(filter netlist,$(RATE_SWITCH_LEVEL)),$(RATE_SWITCH_NETLISTS)) > $(RATE_SWITCH)/files.f
	$(call bench_run,$(RATE_SWITCH),rate_switch_tb,RATE SWITCH)

# The rate mux without break-before-make
check-rate-switch-fails:
	mkdir -p $(RATE_SWITCH_BROKEN)
	sed -f tests/cases/rate_mux_no_break_before_make.sed $(RTL_FOLDER)/ssr_rate_mux.sv > $(RATE_SWITCH_BROKEN)/ssr_rate_mux.sv
	! cmp -s $(RTL_FOLDER)/ssr_rate_mux.sv $(RATE_SWITCH_BROKEN)/ssr_rate_mux.sv
	sh tests/rate_switch/file_list.sh rtl rtl/ssr_rate_mux.sv=$(RATE_SWITCH_BROKEN)/ssr_rate_mux.sv \
	  > $(RATE_SWITCH_BROKEN)/files.f
	test -n '$(value SIM_BENCH)' || { echo "the tool include defines no SIM_BENCH"; exit 1; }
	$(call expect_failure,$(call bench_command,$(RATE_SWITCH_BROKEN),rate_switch_tb),mux output: [a-z]* phase of,$(RATE_SWITCH_BROKEN)/run.log)

# The same bench on Verilator, as sign-off runs benches there
VERILATOR ?= verilator

.PHONY: check-rate-switch-verilator
check-rate-switch-verilator:
	mkdir -p $(RATE_SWITCH)/verilator
	sh tests/rate_switch/file_list.sh rtl > $(RATE_SWITCH)/verilator/files.f
	cd $(RATE_SWITCH)/verilator && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rate_switch_tb -j $(THREADS) --Mdir obj -f files.f > build.log 2>&1 || { tail build.log; exit 1; }
	cd $(RATE_SWITCH)/verilator && ./obj/Vrate_switch_tb > run.log 2>&1; status=$$?; \
	  grep -E "RATE SWITCH (PASS|FAIL)" run.log || tail -20 run.log; \
	  [ $$status -eq 0 ] && grep -q "^RATE SWITCH PASS" run.log

# Proof that bit 1 of the aligner's bad-frame count inverted (the port's mutant 28 of release 1.0, 27 of
# release 1.1) is equivalent, at the readers only and as the draw builds it, with control changes that must
# not prove
.PHONY: check-mutant-proofs
check-mutant-proofs:
	mkdir -p $(CHECKS)/proofs
	sh tb/proofs/run_aligner_bad_frames.sh $(CHECKS)/proofs

# Hold buffers of both final databases by path class: lane inputs, between clock trees, scan, memory pins,
# register bus, block pins and port boundaries
.PHONY: hold-buffers
hold-buffers:
	mkdir -p $(CHECKS)
	for db in $(PORT_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb; do \
	  HOLD_DB=$$db HOLD_PATTERN='hold*' FLOW_SCRIPTS=$(abspath flow/scripts) SCAN_EXCLUDE="" \
	    $(PNR_RUN) scripts/hold_buffers.tcl 2>&1 | sed -n '/^Hold buffers/,$$p' || exit 1; \
	done | tee $(CHECKS)/hold_buffers.txt
	grep -q "^Hold buffers of .*dalkey_ssr" $(CHECKS)/hold_buffers.txt

# The port's rows against the frame of release 1.1's routed port. The sign-off's [frozen] table of the
# port keeps its pins, pin order and outline (die and core); this keeps every row: name, site, origin,
# orientation, count and step.
PORT_ROWS_FRAME ?= signoff/frozen/ssr_port_release_1_1.def
PORT_ROWS_DEF ?= $(ECO_PORT_FINAL)/ssr_port.def
PORT_ROWS := $(CHECKS)/port_rows

.PHONY: check-port-rows check-port-rows-fails
check-port-rows:
	mkdir -p $(PORT_ROWS)
	$(PYTHON) scripts/compare_rows.py $(PORT_ROWS_FRAME) $(PORT_ROWS_DEF) > $(PORT_ROWS)/rows.txt; \
	  status=$$?; cat $(PORT_ROWS)/rows.txt; exit $$status

# A frame with one row a site shorter must fail it
check-port-rows-fails:
	mkdir -p $(PORT_ROWS)/broken
	sed -f tests/cases/frame_row_short.sed $(PORT_ROWS_FRAME) > $(PORT_ROWS)/broken/frame.def
	$(call expect_failure,$(PYTHON) scripts/compare_rows.py $(PORT_ROWS)/broken/frame.def $(PORT_ROWS_DEF) \
	  > $(PORT_ROWS)/broken/rows.txt 2>&1,FAIL row ROW_100,$(PORT_ROWS)/broken/rows.txt)
