# Tool commands, for the root Makefile

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REFERENCE = $(SYNTH) ref

# Place and route: the flow runs it in place of openroad
PNR := laypnr
PNR_EXE := $(shell command -v $(PNR))
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# Equivalence
EQUIV := eqcheck

# Simulation
SIM := poppy

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; $(SIM) --version

# Synthesis log: the summary notes, and the size alone for the depth sweep
SYNTH_LOG_CHECK := sh tools/check_synth_log.sh
SYNTH_LOG_SIZE := sed -n 's/.*\[FLOW-040\] \(.* area [0-9.]*\).*/\1/p'

# Placed checks: check_setup reports and timer warnings of every mode
TIMING_SETUP_CHECK = $(PYTHON) tools/check_timing_setup.py

# Equivalence run, with its job file written by the script
EQUIV_RUN := sh tools/equiv.sh
EQUIV_FAILED := "eqcheck exit [1-5] "

# Own benches: $(1) file list, $(2) top module, $(3) seed. Exits non-zero on $error, $fatal or a failed assertion.
SIM_BENCH = $(SIM) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/100fs

# One simulation thread and one build thread, added to SIM_BENCH where runs follow one another in a sweep
SIM_ONE_THREAD = --threads 1 --build-threads 1

# Random two-state start of one module, added to SIM_BENCH: $(1) seed, $(2) module
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# A second top module beside the bench, added to SIM_BENCH: $(1) module
SIM_SECOND_TOP = --top $(1)

# SDF on own benches: $(1) min or max, $(2) instance path, $(3) SDF file. SIM_SDF_BENCH takes SIM_BENCH's
# arguments and the SIM_SDF options as $(4). A wire that ends at an annotated instance's own output pin takes
# its delay there.
SIM_SDF = -sdf $(1):$(2)=$(3)
SIM_SDF_BENCH = $(SIM_BENCH) --threads 4 -sdf_port_wires $(4)

# SDF summaries of a bench log: fails unless every cell, path and wire of each file was applied
SIM_SDF_CHECK = $(PYTHON) tools/check_sdf_annotation.py
