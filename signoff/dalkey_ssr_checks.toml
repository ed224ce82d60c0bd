# Top level: modes, macros, crossings and budgets, shared by the top's configurations
[[mode]]
name = "full"
sdc = ["constraints/dalkey_ssr_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/dalkey_ssr_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dalkey_ssr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_1_0", "scan_lockup_1_1"]
reason = "lockup latches where the top's scan chain 17 passes between clock trees"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave takes a transfer on htrans[1] alone; the difference between NONSEQ and SEQ does not matter to it"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bc0"]
to = ["u_crossing_counter.u_bc0_sync.sync_stage1"]
reason = "bc0 is asynchronous at its pin, at least two cclk periods wide, and enters cclk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.acknowledge"]
reason = "the request and acknowledge levels of the register bridge's four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.sync_stage1", "u_reg_bridge.u_core_reset_sync.sync_stage1"]
reason = "the core reset pin is asynchronous and enters cclk through the top's reset synchronizer, and hclk as a status level through a two-stage synchronizer"

# The check does not see into a port; the port's own sign-off checks its reset synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lane_n"]
to = ["u_port*.rst_core_n", "u_port*.rst_lane_n"]
reason = "both reset pins go straight to the ports, which enter them into cclk and their lane domain through reset synchronizers of their own"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_address", "u_reg_bridge.held_wdata"]
reason = "the hclk side holds the access while its request is up, and the cclk side takes it only once the request has come out of its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.cclk_rdata"]
to = ["u_ahb_slave.hrdata"]
reason = "the cclk side writes the read data before it raises the acknowledge, and the AHB slave takes it only once the acknowledge has come out of its synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_port*.scan_out"]
to = ["u_port*.scan_in", "scan_out"]
modes = ["full", "half"]
reason = "scan data between the top's chain ports and the ports' lane-tree chains: scan_en is held at 0 in full and half mode, so nothing moves along the chains, and in shift mode every flop is on tclk"

# The top's own budgets for the pins that the specification leaves open: every
# pin against tclk in shift, and the scan ports outside it
[[timing.port]]
name = ["lane*", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["sector*", "hrdata", "hreadyout", "hresp", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in"]
modes = ["full", "half"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["scan_out"]
modes = ["full", "half"]
output_ns = [0.0, 0.364]

# Bumps: feed points under each pad, written by scripts/bump_sources.py from the flow's grid settings
