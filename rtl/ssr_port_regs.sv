// Port registers on the cclk register bus. Inputs are registered once and
// the answer leaves from registers, two cycles after reg_sel. Writes to the
// module constants and the sector boundary are ignored while a lane that
// reads them is enabled or not yet idle, because the lane clock reads these
// registers without a synchronizer. The rate mux's select follows the
// CONTROL rate bit only while the mux has settled on its present select, so a
// rate write or a core reset during a switch takes effect once that switch is
// over.
module ssr_port_regs (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             test_mode,

  // Register bus
  input  logic             reg_sel,
  input  logic             reg_write,
  input  logic [5:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // Controls
  output logic [8:0]       lane_enable,
  output logic             mux_half,
  output logic             lane_soft_reset,
  output logic [11:0]      sector_boundary,
  output logic [8:0][11:0] phi0,
  output logic [8:0][7:0]  pitch,
  output logic [8:0][7:0]  z0,
  output logic [8:0][6:0]  r0,

  // Status from the lane and word clocks
  input  logic [8:0]       lane_locked,
  input  logic [8:0]       lane_idle,
  input  logic             mux_on_full,
  input  logic             mux_on_half,
  input  logic             mux_full_saw_half,
  input  logic             mux_half_saw_full,
  input  logic [8:0][15:0] drop_gray,
  input  logic [8:0]       drop_changed
);

  localparam logic [5:0] ADDR_LANE_ENABLE = 6'h12;
  localparam logic [5:0] ADDR_CONTROL = 6'h13;
  localparam logic [5:0] ADDR_SECTOR_BOUNDARY = 6'h14;
  localparam logic [5:0] ADDR_STATUS = 6'h15;
  localparam logic [5:0] ADDR_DROP_COUNT = 6'h16;

  // Status synchronizers
  logic [8:0]       locked_seen;
  logic [8:0]       idle_seen;
  logic             on_full_seen;
  logic             on_half_seen;
  logic             full_saw_half_seen;
  logic             half_saw_full_seen;
  logic [8:0][15:0] drop_gray_seen;

  ssr_sync #(
    .WIDTH (9)
  ) u_sync_locked (
    .clk (clk),
    .d   (lane_locked),
    .q   (locked_seen)
  );

  ssr_sync #(
    .WIDTH (9)
  ) u_sync_idle (
    .clk (clk),
    .d   (lane_idle),
    .q   (idle_seen)
  );

  ssr_sync u_sync_on_full (
    .clk (clk),
    .d   (mux_on_full),
    .q   (on_full_seen)
  );

  ssr_sync u_sync_on_half (
    .clk (clk),
    .d   (mux_on_half),
    .q   (on_half_seen)
  );

  // Each side's view of the other side's enable, from the mux's own
  // synchronizers
  ssr_sync u_sync_full_saw_half (
    .clk (clk),
    .d   (mux_full_saw_half),
    .q   (full_saw_half_seen)
  );

  ssr_sync u_sync_half_saw_full (
    .clk (clk),
    .d   (mux_half_saw_full),
    .q   (half_saw_full_seen)
  );

  // Drop counts. Only each lane's change flag is synchronized; the Gray
  // count passes two stages clocked while the synchronized flag is high or
  // the core reset is on. The flag outlasts the last change, so the last
  // captures see a settled count, and a capture during a change takes the
  // old or the new count, as a Gray synchronizer would.
  for (genvar l = 0; l < 9; l++) begin : g_sync_drop
    logic        changed_seen;
    logic        capture_clock;

    ssr_sync u_sync_changed (
      .clk (clk),
      .d   (drop_changed[l]),
      .q   (changed_seen)
    );

    ssr_clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (changed_seen | reset),
      .test_enable (scan_en),
      .gclk        (capture_clock)
    );

    ssr_sync #(
      .WIDTH (16)
    ) u_sync (
      .clk (capture_clock),
      .d   (drop_gray[l]),
      .q   (drop_gray_seen[l])
    );
  end

  // Bus input register
  logic        sel_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [23:0] wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sel_q <= 1'b0;
    end else begin
      sel_q <= reg_sel;
    end
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[23:0];
  end

  logic write_strobe;
  logic all_lanes_quiet;

  assign write_strobe = sel_q & write_q;
  assign all_lanes_quiet = (lane_enable == '0) & (idle_seen == '1);

  // Control registers
  logic rate_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable <= '0;
      rate_half <= 1'b0;
      lane_soft_reset <= 1'b0;
      sector_boundary <= 12'h800;
    end else if (write_strobe) begin
      if (addr_q == ADDR_LANE_ENABLE) begin
        lane_enable <= wdata_q[8:0];
      end
      if (addr_q == ADDR_CONTROL) begin
        rate_half <= wdata_q[0];
        lane_soft_reset <= wdata_q[1];
      end
      if (addr_q == ADDR_SECTOR_BOUNDARY && all_lanes_quiet) begin
        sector_boundary <= wdata_q[11:0];
      end
    end
  end

  // Rate mux select. The mux has settled on a clock once its enable is on,
  // the other enable is off, and the side that is off sees the enable on and
  // the side that is on sees the other enable off. Only then may the select
  // change: each side still sees the other's last enable, so the side that
  // must switch on next waits for the other side's enable to fall. A select
  // that changed during a switch could meet a side that had not yet seen the
  // other enable rise, and both would switch on. The core reset returns the
  // select to full in the same way, once the mux has settled, and at the
  // latest in its RESET_HOLD_CYCLES-th cycle. By then any switch that began
  // before the reset has passed the point where the full side sees on_half
  // rise, while both word clocks run, so the select may change; the same
  // bound gives the select a value at power-up, when it and the mux start
  // unknown, and returns a port whose half-rate clock has stopped to full.
  // In test mode the lanes run on tclk behind the test mux and the reset,
  // a few tclk cycles long, clears the select at once.
  localparam int RESET_HOLD_CYCLES = 15;

  logic [RESET_HOLD_CYCLES-2:0] reset_cycles;
  logic settled_full;
  logic settled_half;
  logic reset_held;
  logic rate_next;

  // reset_cycles[n] is 1 once the core reset has been on for n + 1 cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_cycles <= {reset_cycles[RESET_HOLD_CYCLES-3:0], 1'b1};
    end else begin
      reset_cycles <= '0;
    end
  end

  assign settled_full = ~mux_half & on_full_seen & ~on_half_seen & half_saw_full_seen & ~full_saw_half_seen;
  assign settled_half = mux_half & on_half_seen & ~on_full_seen & full_saw_half_seen & ~half_saw_full_seen;
  assign reset_held = reset & (test_mode | reset_cycles[RESET_HOLD_CYCLES-2]);
  assign rate_next = reset ? 1'b0
                   : (write_strobe & (addr_q == ADDR_CONTROL)) ? wdata_q[0] : rate_half;

  always_ff @(posedge clk) begin
    if (reset_held) begin
      mux_half <= 1'b0;
    end else if (settled_full | settled_half) begin
      mux_half <= rate_next;
    end
  end

  // Module constants, two gated words a lane
  for (genvar l = 0; l < 9; l++) begin : g_lane_const
    logic lane_quiet;
    logic const0_load;
    logic const1_load;
    logic const0_clock;
    logic const1_clock;
    logic [11:0] phi0_value;
    logic [7:0]  pitch_value;
    logic [6:0]  r0_value;
    logic [7:0]  z0_value;

    assign lane_quiet = ~lane_enable[l] & idle_seen[l];
    assign const0_load = reset | (write_strobe & lane_quiet & (addr_q == 6'(2 * l)));
    assign const1_load = reset | (write_strobe & lane_quiet & (addr_q == 6'(2 * l + 1)));

    ssr_clock_gate u_gate_const0 (
      .clk         (clk),
      .enable      (const0_load),
      .test_enable (scan_en),
      .gclk        (const0_clock)
    );

    ssr_clock_gate u_gate_const1 (
      .clk         (clk),
      .enable      (const1_load),
      .test_enable (scan_en),
      .gclk        (const1_clock)
    );

    always_ff @(posedge const0_clock) begin
      if (reset) begin
        phi0_value <= '0;
        pitch_value <= '0;
      end else begin
        phi0_value <= wdata_q[11:0];
        pitch_value <= wdata_q[23:16];
      end
    end

    always_ff @(posedge const1_clock) begin
      if (reset) begin
        r0_value <= '0;
        z0_value <= '0;
      end else begin
        r0_value <= wdata_q[6:0];
        z0_value <= wdata_q[15:8];
      end
    end

    assign phi0[l] = phi0_value;
    assign pitch[l] = pitch_value;
    assign r0[l] = r0_value;
    assign z0[l] = z0_value;
  end

  // Read data
  logic [31:0] read_value;
  logic [15:0] drop_selected;
  logic [15:0] drop_binary;

  always_comb begin
    drop_selected = '0;
    for (int l = 0; l < 9; l++) begin
      drop_selected = drop_selected | (drop_gray_seen[l] & {16{addr_q == ADDR_DROP_COUNT + 6'(l)}});
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      drop_binary[i] = ^(drop_selected >> i);
    end
  end

  always_comb begin
    read_value = '0;
    for (int l = 0; l < 9; l++) begin
      read_value = read_value | ({8'b0, pitch[l], 4'b0, phi0[l]} & {32{addr_q == 6'(2 * l)}});
      read_value = read_value | ({16'b0, z0[l], 1'b0, r0[l]} & {32{addr_q == 6'(2 * l + 1)}});
    end
    read_value = read_value | ({23'b0, lane_enable} & {32{addr_q == ADDR_LANE_ENABLE}});
    read_value = read_value | ({30'b0, lane_soft_reset, rate_half} & {32{addr_q == ADDR_CONTROL}});
    read_value = read_value | ({20'b0, sector_boundary} & {32{addr_q == ADDR_SECTOR_BOUNDARY}});
    read_value = read_value | ({2'b0, on_half_seen, on_full_seen, 3'b0, idle_seen, 7'b0, locked_seen} & {32{addr_q == ADDR_STATUS}});
    read_value = read_value | {16'b0, drop_binary};
  end

  // Answer register; bits 31:30 and 27:25 of every register read as zero
  logic [1:0]  rdata_mux;
  logic [24:0] rdata_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
      rdata_mux <= '0;
      rdata_low <= '0;
    end else begin
      reg_ack <= sel_q;
      rdata_mux <= (sel_q & ~write_q) ? read_value[29:28] : '0;
      rdata_low <= (sel_q & ~write_q) ? read_value[24:0] : '0;
    end
  end

  assign reg_rdata = {2'b0, rdata_mux, 3'b0, rdata_low};

endmodule
