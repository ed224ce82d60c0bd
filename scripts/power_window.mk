# Power window of the workload: the RTL run in 50 ns bins over the window of the top's configuration,
# with a monitor beside the bench, and the clocks and stub valids of each level's sign-off activity
# against its window
POWER_WINDOW := $(CHECKS)/power_window
POWER_WINDOW_BROKEN := $(CHECKS)/power_window_broken
POWER_WINDOW_CONFIG ?= signoff/dalkey_ssr.toml

# Each sign-off run folder and the configuration that made it
POWER_WINDOW_PORT_RUN ?= $(PORT_SIGNOFF)
POWER_WINDOW_PORT_CONFIG ?= signoff/$(notdir $(POWER_WINDOW_PORT_RUN)).toml
POWER_WINDOW_TOP_RUN ?= $(TOP_SIGNOFF)
POWER_WINDOW_TOP_CONFIG ?= signoff/$(notdir $(POWER_WINDOW_TOP_RUN)).toml

power_window = $(PYTHON) scripts/power_window.py

# $(1) folder, $(2) configuration. The simulator's exit status goes to the judgement, and the report holds
# the table and the verdict.
power_window_files = sh tests/power_window/file_list.sh > $(1)/files.f && $(power_window) plusargs $(2) >> $(1)/files.f
power_window_command = (cd $(1) && rm -f run.log && $(call SIM_BENCH,files.f,dalkey_ssr_tb,$(SIM_SEED)) \
  $(call SIM_SECOND_TOP,power_window_monitor) $(SIM_ONE_THREAD) > run.log 2>&1); \
  $(power_window) bins $(2) $(1)/run.log --exit-status $$? > $(1)/power_window.txt

define power_window_tools
	test -n '$(value SIM_BENCH)' && test -n '$(value SIM_SECOND_TOP)' && test -n '$(value SIM_ONE_THREAD)' \
	  || { echo "the tool include defines no SIM_BENCH, SIM_SECOND_TOP or SIM_ONE_THREAD"; exit 1; }
endef

.PHONY: check-power-window check-power-window-fails check-power-window-activity check-power-window-activity-fails
check-power-window:
	$(power_window_tools)
	mkdir -p $(POWER_WINDOW)
	$(call power_window_files,$(POWER_WINDOW),$(POWER_WINDOW_CONFIG))
	$(call power_window_command,$(POWER_WINDOW),$(POWER_WINDOW_CONFIG)); status=$$?; \
	  cat $(POWER_WINDOW)/power_window.txt; exit $$status

# The window started at 4800 ns, during bring-up, while the word clocks are stopped
check-power-window-fails:
	$(power_window_tools)
	mkdir -p $(POWER_WINDOW_BROKEN)
	sed -f tests/cases/power_window_into_bring_up.sed $(POWER_WINDOW_CONFIG) > $(POWER_WINDOW_BROKEN)/dalkey_ssr.toml
	! cmp -s $(POWER_WINDOW_CONFIG) $(POWER_WINDOW_BROKEN)/dalkey_ssr.toml
	$(call power_window_files,$(POWER_WINDOW_BROKEN),$(POWER_WINDOW_BROKEN)/dalkey_ssr.toml)
	$(call expect_failure,$(call power_window_command,$(POWER_WINDOW_BROKEN),$(POWER_WINDOW_BROKEN)/dalkey_ssr.toml),lclk_full has 0 rising edges in 4800.0-4850.0 ns,$(POWER_WINDOW_BROKEN)/power_window.txt)

# After the sign-off runs: the clocks and stub valids of each level's activity against its window
check-power-window-activity:
	mkdir -p $(POWER_WINDOW)
	status=0; \
	for pair in $(POWER_WINDOW_PORT_RUN)=$(POWER_WINDOW_PORT_CONFIG) $(POWER_WINDOW_TOP_RUN)=$(POWER_WINDOW_TOP_CONFIG); do \
	  run=$${pair%%=*}; report=$(POWER_WINDOW)/activity_$$(basename $$run).txt; \
	  $(power_window) activity $${pair#*=} $$run > $$report || status=1; \
	  tail -1 $$report; \
	done; \
	exit $$status

# The port's activity with cclk toggling a tenth as often. cclk runs through the whole workload, so only the
# broken density can fail on it.
POWER_WINDOW_BROKEN_RUN := $(POWER_WINDOW_BROKEN)/ssr_port_activity

check-power-window-activity-fails:
	rm -rf $(POWER_WINDOW_BROKEN_RUN)
	mkdir -p $(POWER_WINDOW_BROKEN_RUN)/activity
	cp $(POWER_WINDOW_PORT_RUN)/activity/run.log $(POWER_WINDOW_BROKEN_RUN)/activity/
	sed -f tests/cases/activity_cclk_tenth.sed $(POWER_WINDOW_PORT_RUN)/activity/activity.tcl \
	  > $(POWER_WINDOW_BROKEN_RUN)/activity/activity.tcl
	! cmp -s $(POWER_WINDOW_PORT_RUN)/activity/activity.tcl $(POWER_WINDOW_BROKEN_RUN)/activity/activity.tcl
	$(call expect_failure,$(power_window) activity $(POWER_WINDOW_PORT_CONFIG) $(POWER_WINDOW_BROKEN_RUN) \
	  > $(POWER_WINDOW_BROKEN)/activity.txt,: cclk toggles [0-9.e+]* times a second,$(POWER_WINDOW_BROKEN)/activity.txt)
