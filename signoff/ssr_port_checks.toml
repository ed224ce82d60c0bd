# Port partition: modes, budgets, crossings and structure, shared by the port's configurations with and without the ECO
[[mode]]
name = "full"
sdc = ["constraints/ssr_port_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/ssr_port_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssr_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after global placement"

# Partition budgets, derived from the top's in the timing budgets document
[[timing.port]]
name = ["lane*"]
modes = ["full"]
input_ns = [0.0, 0.356]
against = "pin"

[[timing.port]]
name = ["lane*"]
modes = ["half"]
input_ns = [0.0, 0.713]
against = "pin"

[[timing.port]]
name = ["lane*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_sel", "reg_write", "reg_addr", "reg_wdata"]
input_ns = [-0.05, 0.5]

[[timing.port]]
name = ["scan_in", "scan_en"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["stub_valid", "stub_word", "reg_ack", "reg_rdata", "scan_out"]
output_ns = [0.0, 0.714]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The SRAM of the top's RTL around the port, for the bench that tests the port where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.drop_gray"]
to = ["u_regs.g_sync_drop[*].u_sync.sync_stage1"]
reason = "a lane's Gray drop count is copied only on edges that its capture gate passes, which opens while the lane's change flag, synchronized in u_sync_changed, is high, or while the core reset is on"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_aligner.locked", "g_lane[*].u_fifo.drop_changed", "g_lane[*].u_fifo.idle", "lane_reset", "u_async_fifo.read_gray", "u_async_fifo.write_gray", "u_rate_mux.on_full", "u_rate_mux.on_half", "u_rate_mux.u_sync_full_on.sync_stage2", "u_rate_mux.u_sync_half_on.sync_stage2", "u_regs.lane_enable", "u_regs.lane_soft_reset", "u_regs.mux_half"]
reason = "lane status, the drop counts' change flags, the FIFO's Gray pointers, the lane reset, the mux enables and each mux side's view of the other enable, and the lane enables, soft reset and mux select each cross in a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
to = ["u_reset_lane.sync_stage1"]
reason = "the lane reset pin is asynchronous and enters the lane domain through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.sync_stage1"]
reason = "the core reset pin is asynchronous and enters cclk through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset"]
reason = "the FIFO's write side sees its read side in reset through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.g_entry[*].data"]
to = ["u_async_fifo.read_data"]
reason = "a FIFO word is read only after the write pointer that covers it has crossed through its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_regs.g_lane_const[*].r0_value", "u_regs.g_lane_const[*].z0_value", "u_regs.g_lane_const[*].pitch_value", "u_regs.g_lane_const[*].phi0_value", "u_regs.sector_boundary"]
reason = "module constants and the sector boundary change only while their lanes are disabled and idle, because the register block ignores other writes, so the lane domain reads them still"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the lane tree and the cclk tree"

[[allow]]
what = "constant_output"
names = ["reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no port register has these answer bits, so they are tied to 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no port register has these write-data bits"
