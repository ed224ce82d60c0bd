# Where the power goes: a top and a port sign-off run by group, SRAM, module, and the clock loads that
# toggle without need. TOP_SIGNOFF and PORT_SIGNOFF are shared with flat timing and the hand-off, which set
# their defaults to one level's pair; make signoff sets both to the release's runs.
POWER := $(BUILD)/power
POWER_BROKEN := $(POWER)/broken
POWER_REPORT := $(POWER)/power_breakdown.rst

# What the top's configuration adds to each instance of a macro (power.macro_mw), as CELL=MW. A run made
# with another configuration names its own, or none with POWER_MACRO_MW empty.
POWER_MACRO_MW ?= $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/\1=\2/p' signoff/dalkey_ssr.toml)

# The specification counts each SRAM at 1.2 mW at least
POWER_SRAM_FLOOR_MW := 1.2

power_breakdown = $(PYTHON) scripts/power_breakdown.py $(1) $(2) $(addprefix --macro-mw ,$(POWER_MACRO_MW)) \
  --sram-floor-mw $(POWER_SRAM_FLOOR_MW)

.PHONY: power-breakdown power-breakdown-fails

power-breakdown:
	mkdir -p $(POWER)
	$(call power_breakdown,$(TOP_SIGNOFF),$(PORT_SIGNOFF)) > $(POWER_REPORT).part
	mv $(POWER_REPORT).part $(POWER_REPORT)
	cat $(POWER_REPORT)

# Broken runs: the top without the SRAM clock pins in its activity, with its instance table cut off
# mid-line, and with one SRAM under 1.2 mW. Each copy links the run's other files, which are only read.
power-breakdown-fails:
	rm -rf $(POWER_BROKEN)
	mkdir -p $(POWER_BROKEN)/activity/activity $(POWER_BROKEN)/instances/power $(POWER_BROKEN)/starved/power
	for run in activity instances starved; do \
	  ln -s $(abspath $(TOP_SIGNOFF))/report.json $(abspath $(TOP_SIGNOFF))/layout $(POWER_BROKEN)/$$run/; \
	done
	ln -s $(abspath $(TOP_SIGNOFF))/power $(POWER_BROKEN)/activity/
	for run in instances starved; do \
	  ln -s $(abspath $(TOP_SIGNOFF))/activity $(POWER_BROKEN)/$$run/; \
	  ln -s $(abspath $(TOP_SIGNOFF))/power/* $(POWER_BROKEN)/$$run/power/; \
	  rm $(POWER_BROKEN)/$$run/power/instances.tsv; \
	done
	sed -f tests/cases/activity_no_sram_clocks.sed $(TOP_SIGNOFF)/activity/activity.tcl \
	  > $(POWER_BROKEN)/activity/activity/activity.tcl
	sed -f tests/cases/instances_cut_off.sed $(TOP_SIGNOFF)/power/instances.tsv \
	  > $(POWER_BROKEN)/instances/power/instances.tsv
	sed -f tests/cases/instances_sram_starved.sed $(TOP_SIGNOFF)/power/instances.tsv \
	  > $(POWER_BROKEN)/starved/power/instances.tsv
	! cmp -s $(TOP_SIGNOFF)/power/instances.tsv $(POWER_BROKEN)/starved/power/instances.tsv
	$(call expect_failure,$(call power_breakdown,$(POWER_BROKEN)/activity,$(PORT_SIGNOFF)) \
	  > $(POWER_BROKEN)/activity.txt 2>&1,no activity for u_bin_ram[0-7]/u_sram/[rw]clk,$(POWER_BROKEN)/activity.txt)
	$(call expect_failure,$(call power_breakdown,$(POWER_BROKEN)/instances,$(PORT_SIGNOFF)) \
	  > $(POWER_BROKEN)/instances.txt 2>&1,instances.tsv:[0-9]*: 5 columns,$(POWER_BROKEN)/instances.txt)
	$(call expect_failure,$(call power_breakdown,$(POWER_BROKEN)/starved,$(PORT_SIGNOFF)) \
	  > $(POWER_BROKEN)/starved.txt 2>&1,u_bin_ram3/u_sram counts [0-9.]* mW. under the specification.s 1.2 mW,$(POWER_BROKEN)/starved.txt)
