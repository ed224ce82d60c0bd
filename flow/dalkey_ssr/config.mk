# Top level dalkey_ssr on the ORFS flow (asap7)
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = dalkey_ssr
export DESIGN_NICKNAME = dalkey_ssr
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Netlist and constraints
# The netlist comes from our own synthesis step, with the ports as black boxes.
export VERILOG_FILES ?= $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dalkey_ssr_full.sdc

# Libraries: slow corner, LVT first, with the port and memory views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
PORT_VIEW_DIR ?= $(PROJECT_DIR)/build/flow/ssr_port/views
MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PORT_VIEW_DIR)/ssr_port.lef
export ADDITIONAL_LIBS = $(MEMORY_LIB) $(PORT_VIEW_DIR)/ssr_port_SS.lib
# The memories have no layout. The port's cell stays empty here and its GDS goes in after the flow, since
# a GDS read on top of the kit's would give every standard cell and via they share its shapes twice.
export GDS_ALLOW_EMPTY = fake.*|ssr_port

# Corners: setup at SS, hold at FF, in every stage, with the memories' one view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB) $(PORT_VIEW_DIR)/ssr_port_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB) $(PORT_VIEW_DIR)/ssr_port_FF.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_rc.tcl
export SKIP_REPORT_METRICS = 1

# Floorplan
# Die from the port abstract: ports between 4.32 um strips at the south and north edges, 8 um channels and
# a 70 um column, 566.838 x 141.48 um for the 53.244 x 132.84 um port. The strip is a multiple of both the
# row height and the M4 track pitch, so the ports' rows and pins line up with the top's.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export TOP_CORE_MARGIN = 0.54
export TOP_EDGE_STRIP = 4.32
export TOP_END_STRIP = 3.5
export TOP_CHANNEL = 8
export TOP_COLUMN = 70
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan flops swapped in before the pins and macros are placed
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_scan_swap.tcl
export SCAN_EXCLUDE = */sync_stage1* */sync_stage2*
export SCAN_ENABLE_PORT = scan_en

# Pins
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl

# Macros: memories in two pairs on each side of the column's middle, a little below its centre, which leaves
# the sorter and the stream outputs 33 um of the column's height at the south
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export TOP_MEMORY_BOTTOM = 34.0
export TOP_MEMORY_HALO = 2
export TOP_PAIR_CHANNEL = 14
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Supply grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export GRID_STRAP_WIDTH = 0.12
export GRID_STRAP_SPACING = 0.072
export GRID_STRAP_PITCH = 5.4
export GRID_STRAP_OFFSET = 0.3
# M8 pairs across the die every 5.4 um, the M5 strap pitch, so that the column's memories draw from
# several straps of each rail. M9 follows the bumps: each rail on a 50 um grid, VSS 25 um off VDD in x and
# y, the pattern centred on the die, 16 um pads. Five straps of a rail lie under each pad column.
export GRID_M8_WIDTH = 1.6
export GRID_M8_SPACING = 1.0
export GRID_M8_PITCH = 5.4
export GRID_M8_OFFSET = 1.0
export BUMP_PITCH = 50
export BUMP_COLUMN_X = 8.42 33.42
export BUMP_ROW_Y = 8.24 33.24
export BUMP_PAD = 16
export GRID_M9_WIDTH = 1.6
export GRID_M9_STRAPS = 5
export GRID_M9_STRAP_PITCH = 3.8
export GRID_STACK_ROWS = 6

# Scan chains 16 and 17 of the top, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = scan_in[16] scan_out[16] scan_in[17] scan_out[17]
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_STRIPE = 2.16
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SCAN_BUFFER_DISTANCE = 10
export SCAN_ENABLE_GROUPS = 32 16
export SCAN_ENABLE_GATE_GROUPS = 12 12
export SCAN_ENABLE_CELLS = BUFx6f_ASAP7_75t_R BUFx16f_ASAP7_75t_R

# Placement
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Later stages
include $(PROJECT_DIR)/flow/dalkey_ssr/clock_tree.mk
include $(PROJECT_DIR)/flow/dalkey_ssr/route.mk
include $(PROJECT_DIR)/flow/dalkey_ssr/final.mk

# Floorplan check: macro orientations and plain channels
export CHECK_MACRO_ORIENT = u_port[0-3] R0 u_port[4-7] MY u_bin_ram[0246]/u_sram MY u_bin_ram[1357]/u_sram R0
export CHECK_CHANNEL_MAX = 10
export CHECK_CHANNEL_MACROS = u_port*
