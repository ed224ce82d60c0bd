# Clock trees and the repair behind them (top level)

# cclk from its test mux to the column's registers and the ports' cclk pins, whose trees inside the ports
# the builder takes from their views. The memories' clock pins join the register tree after it is built.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree.tcl
export CLOCK_TREE_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CLOCK_TREE_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TREE_MAX_SKEW = 40
# Clock slew limit of the top's trees, which make gate-timing checks on the routed top. The tree builder aims
# CLOCK_TREE_SLEW_MARGIN under it, because its leaves came up to 6 ps over their estimate after routing.
export CLOCK_TREE_MAX_SLEW = 70
export CLOCK_TREE_SLEW_MARGIN = 10
export CLOCK_TREE_SLEW_AIM = $(shell expr $(CLOCK_TREE_MAX_SLEW) - $(CLOCK_TREE_SLEW_MARGIN))
# Nets of the largest buffer, the clock mux and the gates are repaired down to 6 ps under the limit, the most
# that the placement estimate ran under the routed slew on a leaf-level net. A leaf-level net of the largest
# buffer estimated at 67.4 ps came to 70.5 ps at SS after routing.
export CLOCK_TREE_LARGE_SLEW = $(shell expr $(CLOCK_TREE_MAX_SLEW) - 6)
export MEMORY_MASTER = fakeregfile_128x64
export MEMORY_CLOCK_PINS = rclk wclk
# Each memory clock pin has a clock gate of its own (the RTL's bin memory): the gate stands in for the pin
export MEMORY_CLOCK_GATE = ICG*
export MEMORY_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export MEMORY_CLOCK_ROOT = u_cclk_mux/u_cell
# The memory's buffer drives only its two gates, and a small input loads the tree less
export MEMORY_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
# Lead of the memories' clock pins on the column's mean register arrival (SS, placement estimates). A level
# of the tree is about 60 ps here, and below its top three nets a 60 ps target puts the memories on the
# same level wherever they sit.
export MEMORY_CLOCK_LEAD = 60
export MEMORY_CLOCK_ROOT_LEVELS = 3
# A feed is hung only on a tree net that passes within this distance of it, so that the stub is short
export MEMORY_CLOCK_TAP_REACH = 60

# Repair with propagated clocks: the constraints are read again once the trees stand, because the port
# budgets count from the mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_repair.tcl
export POST_CTS_SDC = $(SDC_FILE)
# Hold repair keeps 5 ps beyond the 8 ps of hold uncertainty, because the ports' timing views stand in
# for their netlists here and flat timing reads the paths across their pins a few ps apart from them
export HOLD_SLACK_MARGIN = 5
export TEST_SDC = $(PROJECT_DIR)/constraints/dalkey_ssr_shift.sdc
# tclk at a port's tclk pin leads its cclk pin by the port's lane tree minus its cclk tree at SS
export TEST_CLOCK_LEAD = 141
export TEST_CLOCK_TOLERANCE = 15
export PORT_CLOCK_TOLERANCE = 15
export TEST_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_SCENE = slow
export PORT_LIB = $(PORT_VIEW_DIR)/ssr_port_SS.lib
