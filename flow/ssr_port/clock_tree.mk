# Clock tree and the repair behind it (port partition)

# Trees from the clock ports: the lane tree behind the rate mux, which sits where the word clocks enter,
# and the cclk tree from its east-edge pin. The slew aim is at SS and keeps register clock pins near
# 50 ps at TT.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export CLOCK_TREE_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CLOCK_TREE_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TREE_MAX_SKEW = 40
export CLOCK_TREE_MAX_SLEW = 70
export CLOCK_MUX_CLOCK_PINS = u_rate_mux/u_and_full/u_cell/A u_rate_mux/u_and_half/u_cell/A

# Repair with propagated clocks: the constraints are read again once the tree stands, because the port
# budgets count from the mean clock arrival. Every mode is read, the flow's own first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
# Shift mode's constraints differ by corner, so it comes once for each, as mode:constraints:corner.
export TIMING_MODES = full:$(SDC_FILE) half:$(PROJECT_DIR)/constraints/ssr_port_half.sdc \
  shift:$(PROJECT_DIR)/constraints/ssr_port_shift.sdc:slow shift_fast:$(PROJECT_DIR)/constraints/ssr_port_shift.sdc:fast
# Hold repair keeps 5 ps beyond the 8 ps of hold uncertainty, for hold inside the partition that reads
# worse in the chip's flat timing than against the partition's own pins
export HOLD_SLACK_MARGIN = 5
# Hold repair stops 15 ps short of a setup miss: the hold cells on the lane inputs slow down by 2.6 times
# from FF to SS, and their wires grow after routing, so setup estimated at the clock tree stage is kind
export SETUP_SLACK_MARGIN = 15
