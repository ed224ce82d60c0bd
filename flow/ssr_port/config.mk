# Port partition ssr_port on the ORFS flow (asap7)
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = ssr_port
export DESIGN_NICKNAME = ssr_port
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Netlist and constraints
# The netlist comes from our own synthesis step, so VERILOG_FILES only names it.
export VERILOG_FILES ?= $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ssr_port_full.sdc

# Libraries: slow corner, LVT first (flops and clock cells), then RVT and SLVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Floorplan
# The core is 58% full with every flop counted as its scan twin. Its height (488 rows) brings the top's die
# to 4:1 with eight ports in a row, and the width follows from the area.
export FLOORPLAN_UTILIZATION = 58
export FLOORPLAN_CORE_HEIGHT = 131.76
export FLOORPLAN_MARGIN = 0.54 0.54
# Release 1.0's width (966 sites), which the chip's floorplan has taken since
export FLOORPLAN_CORE_SITES = 966
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
# Limits for the floorplan check: the top routes over the ports from M6 up
export CHECK_TOP_LAYER = M5
export CHECK_SUPPLY_TOP_LAYER = M5

# Pins
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/port_pins.tcl
export PIN_SOUTH = lane*_data*
export PIN_SOUTH_CENTRE = lclk_full lclk_half
export PIN_EAST = reg_* rst_* test_mode scan_* tclk cclk stub_*
export PIN_CENTRE_TOLERANCE = 1.5

# Supply grid: M5 straps, which are the supply pins, and M3 straps between them
export PDN_TCL = $(FLOW_SCRIPTS)/port_pdn.tcl
export GRID_STRAP_WIDTH = 0.12
export GRID_STRAP_SPACING = 0.072
export GRID_STRAP_PITCH = 5.4
export GRID_STRAP_OFFSET = 0.3
# Two M3 pairs between two M5 pairs, 1.8 um apart, each a VDD and a VSS strap 0.09 um wide on M3 tracks,
# and one more pair near the core's east edge, which lies 3.1 um beyond the last M5 pair. A third pair
# between the M5 pairs leaves the scan flops too few legal sites.
export GRID_M3_WIDTH = 0.09
export GRID_M3_SPACING = 0.018
export GRID_M3_OFFSETS = 2.133 3.933
export GRID_M3_EAST_OFFSET = 51.813

# Rate mux at the word clock pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/clock_mux_place.tcl
export CLOCK_MUX_CELLS = u_rate_mux/u_and_* u_rate_mux/u_or_* u_rate_mux/u_test_mux/*
export CLOCK_MUX_PINS = lclk_full lclk_half

# Scan
export SCAN_EXCLUDE = */sync_stage1* */sync_stage2* u_rate_mux/*
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = scan_in[0] scan_out[0] scan_in[1] scan_out[1]
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_STRIPE = 2.16
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SCAN_BUFFER_DISTANCE = 10
export SCAN_ENABLE_GROUPS = 32 16
export SCAN_ENABLE_GATE_GROUPS = 12 12
export SCAN_ENABLE_CELLS = BUFx6f_ASAP7_75t_R BUFx16f_ASAP7_75t_R

# Placement
export PLACE_DENSITY = 0.68
export TNS_END_PERCENT = 100
# Setup repair once the chains are stitched, before detailed placement legalizes the new cells
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Corners: setup at SS, hold at FF, in every stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/port_rc.tcl
export SKIP_REPORT_METRICS = 1

# Later stages
include $(PROJECT_DIR)/flow/ssr_port/clock_tree.mk
include $(PROJECT_DIR)/flow/ssr_port/route.mk
