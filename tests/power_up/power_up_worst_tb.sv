// The bench's resets run with every port's rate mux and word clocks started in a chosen state.
// +start=free leaves the start to the simulator and only reports.
`timescale 1ns / 100fs

module power_up_worst_tb;

  dalkey_ssr_tb bench ();

  localparam int PORTS = 8;

  // Start of each port
  // Bit 0 of MUX_START is stage 1 of the full side's select synchronizer, then stage 2, the full side's
  // synchronizer of on_half and on_full, and the half side's likewise up to on_half in bit 9. VIEW_START
  // holds the port registers' synchronizers of on_full, on_half, full_saw_half and half_saw_full, stage 1
  // in the lower bit, and CORE_START core_reset and the core reset synchronizer's stages 2 and 1. The bus
  // registers start unknown as well, so a write can reach a port before its core reset is on: WRITE_START
  // starts them on a write of rate 1 that the port takes in cclk cycle 2. sel_q starts at 0 in every port,
  // so that no other write is taken.
  // Ports 0 and 1 have the latest first full-rate edge of the search, with and without that write, ports 2
  // and 3 the fewest lane edges in reset and the latest first edge, and ports 4 to 7 start steady at half
  // rate, all ones, all zeros and steady at full rate.
  localparam int FULL_OFFSET_PS [PORTS] = '{250, 890, 444, 890, 249, 249, 250, 249};
  localparam int HALF_OFFSET_PS [PORTS] = '{695, 444, 1781, 1781, 695, 695, 1781, 695};
  localparam logic [9:0] MUX_START [PORTS] = '{
    10'b0000100001, 10'b0000100001, 10'b0000000001, 10'b0000000001,
    10'b1001101111, 10'b1111111111, 10'b0000000000, 10'b0110010000
  };
  localparam bit SELECT_START [PORTS] = '{1, 0, 1, 1, 1, 1, 0, 0};
  localparam logic [7:0] VIEW_START [PORTS] = '{
    8'b01101001, 8'b01000001, 8'b00000000, 8'b00000000,
    8'b00111100, 8'b11111111, 8'b00000000, 8'b11000011
  };
  localparam logic [2:0] CORE_START [PORTS] = '{3'b010, 3'b010, 3'b000, 3'b000, 3'b110, 3'b111, 3'b000, 3'b110};
  localparam logic [13:0] CYCLES_START [PORTS] = '{14'h0, 14'h0, 14'h0, 14'h0, 14'h0, 14'h3fff, 14'h0, 14'h0};
  localparam bit RATE_START [PORTS] = '{0, 1, 0, 0, 1, 1, 0, 0};
  localparam bit WRITE_START [PORTS] = '{1, 0, 0, 0, 0, 0, 0, 0};

  // Variable initializers run ahead of every initial block, which the forces at time 0 rely on
  bit forced = !$test$plusargs("start=free");

  initial begin
    string start;
    if ($value$plusargs("start=%s", start) && start != "forced" && start != "free") begin
      $fatal(1, "unknown +start=%s", start);
    end
  end

  // The bench draws its clock offsets and rates at time 0 and the clock processes read them once the
  // clocks start, in the same time step, so the forces below must win that race. The first edges are
  // checked against the offsets to catch a start that did not take.
  for (genvar p = 0; p < PORTS; p++) begin : clocks
    initial begin
      if (forced) begin
        force bench.full_source[p] = p;
        force bench.half_source[p] = p;
        force bench.full_ppm[p] = 0.0;
        force bench.half_ppm[p] = 0.0;
        force bench.full_offset[p] = real'(FULL_OFFSET_PS[p]) / 1000.0;
        force bench.half_offset[p] = real'(HALF_OFFSET_PS[p]) / 1000.0;
      end
    end
  end

  // The bus registers are shared: only port_select picks the ports that take the write
  bit bus_start_taken = 1;

  initial begin
    logic [PORTS-1:0] selected;
    if (forced) begin
      for (int p = 0; p < PORTS; p++) begin
        selected[p] = WRITE_START[p];
      end
      force bench.dut.u_reg_bridge.port_select = selected;
      force bench.dut.u_reg_bridge.bus_write = 1'b1;
      force bench.dut.u_reg_bridge.bus_address = 6'h13;
      force bench.dut.u_reg_bridge.bus_wdata = 32'h1;
      #0.1;
      release bench.dut.u_reg_bridge.port_select;
      release bench.dut.u_reg_bridge.bus_write;
      release bench.dut.u_reg_bridge.bus_address;
      release bench.dut.u_reg_bridge.bus_wdata;
      #0.1;
      bus_start_taken = bench.dut.u_reg_bridge.port_select === selected && bench.dut.u_reg_bridge.bus_write === 1'b1
                        && bench.dut.u_reg_bridge.bus_address === 6'h13 && bench.dut.u_reg_bridge.bus_wdata === 32'h1;
    end
  end

  // Reports once the power-up reset is over and the bench stops the word clocks
  realtime first_edge [PORTS];
  realtime first_full_edge [PORTS];
  int      edges_in_reset [PORTS];
  realtime lane_reset_at [PORTS];
  realtime first_full_clock [PORTS];
  realtime first_half_clock [PORTS];
  bit      start_taken [PORTS];
  realtime last_rise [PORTS];
  realtime last_fall [PORTS];
  realtime shortest_phase [PORTS];
  realtime last_short_at [PORTS];

  `define POWER_UP_PORT(n) \
    initial begin \
      first_edge[n] = -1; \
      first_full_edge[n] = -1; \
      edges_in_reset[n] = 0; \
      lane_reset_at[n] = -1; \
      first_full_clock[n] = -1; \
      first_half_clock[n] = -1; \
      start_taken[n] = 1; \
      last_rise[n] = -1; \
      last_fall[n] = -1; \
      shortest_phase[n] = -1; \
      last_short_at[n] = -1; \
      if (forced) begin \
        force bench.dut.u_port``n``.u_rate_mux.u_sync_select_full.sync_stage1 = MUX_START[n][0]; \
        force bench.dut.u_port``n``.u_rate_mux.u_sync_select_full.sync_stage2 = MUX_START[n][1]; \
        force bench.dut.u_port``n``.u_rate_mux.u_sync_half_on.sync_stage1 = MUX_START[n][2]; \
        force bench.dut.u_port``n``.u_rate_mux.u_sync_half_on.sync_stage2 = MUX_START[n][3]; \
        force bench.dut.u_port``n``.u_rate_mux.on_full = MUX_START[n][4]; \
        force bench.dut.u_port``n``.u_rate_mux.u_sync_select_half.sync_stage1 = MUX_START[n][5]; \
        force bench.dut.u_port``n``.u_rate_mux.u_sync_select_half.sync_stage2 = MUX_START[n][6]; \
        force bench.dut.u_port``n``.u_rate_mux.u_sync_full_on.sync_stage1 = MUX_START[n][7]; \
        force bench.dut.u_port``n``.u_rate_mux.u_sync_full_on.sync_stage2 = MUX_START[n][8]; \
        force bench.dut.u_port``n``.u_rate_mux.on_half = MUX_START[n][9]; \
        force bench.dut.u_port``n``.u_regs.u_sync_on_full.sync_stage1 = VIEW_START[n][0]; \
        force bench.dut.u_port``n``.u_regs.u_sync_on_full.sync_stage2 = VIEW_START[n][1]; \
        force bench.dut.u_port``n``.u_regs.u_sync_on_half.sync_stage1 = VIEW_START[n][2]; \
        force bench.dut.u_port``n``.u_regs.u_sync_on_half.sync_stage2 = VIEW_START[n][3]; \
        force bench.dut.u_port``n``.u_regs.u_sync_full_saw_half.sync_stage1 = VIEW_START[n][4]; \
        force bench.dut.u_port``n``.u_regs.u_sync_full_saw_half.sync_stage2 = VIEW_START[n][5]; \
        force bench.dut.u_port``n``.u_regs.u_sync_half_saw_full.sync_stage1 = VIEW_START[n][6]; \
        force bench.dut.u_port``n``.u_regs.u_sync_half_saw_full.sync_stage2 = VIEW_START[n][7]; \
        force bench.dut.u_port``n``.u_regs.mux_half = SELECT_START[n]; \
        force bench.dut.u_port``n``.u_regs.reset_cycles = CYCLES_START[n]; \
        force bench.dut.u_port``n``.u_regs.rate_half = RATE_START[n]; \
        force bench.dut.u_port``n``.u_regs.sel_q = 1'b0; \
        force bench.dut.u_port``n``.core_reset = CORE_START[n][0]; \
        force bench.dut.u_port``n``.u_reset_core.sync_stage2 = CORE_START[n][1]; \
        force bench.dut.u_port``n``.u_reset_core.sync_stage1 = CORE_START[n][2]; \
        force bench.dut.u_port``n``.u_reset_lane.sync_stage1 = 1; \
        force bench.dut.u_port``n``.u_reset_lane.sync_stage2 = 1; \
        force bench.dut.u_port``n``.u_sync_soft_reset.sync_stage1 = 0; \
        force bench.dut.u_port``n``.u_sync_soft_reset.sync_stage2 = 0; \
        force bench.dut.u_port``n``.lane_reset = 0; \
        #0.1; \
        release bench.dut.u_port``n``.u_rate_mux.u_sync_select_full.sync_stage1; \
        release bench.dut.u_port``n``.u_rate_mux.u_sync_select_full.sync_stage2; \
        release bench.dut.u_port``n``.u_rate_mux.u_sync_half_on.sync_stage1; \
        release bench.dut.u_port``n``.u_rate_mux.u_sync_half_on.sync_stage2; \
        release bench.dut.u_port``n``.u_rate_mux.on_full; \
        release bench.dut.u_port``n``.u_rate_mux.u_sync_select_half.sync_stage1; \
        release bench.dut.u_port``n``.u_rate_mux.u_sync_select_half.sync_stage2; \
        release bench.dut.u_port``n``.u_rate_mux.u_sync_full_on.sync_stage1; \
        release bench.dut.u_port``n``.u_rate_mux.u_sync_full_on.sync_stage2; \
        release bench.dut.u_port``n``.u_rate_mux.on_half; \
        release bench.dut.u_port``n``.u_regs.u_sync_on_full.sync_stage1; \
        release bench.dut.u_port``n``.u_regs.u_sync_on_full.sync_stage2; \
        release bench.dut.u_port``n``.u_regs.u_sync_on_half.sync_stage1; \
        release bench.dut.u_port``n``.u_regs.u_sync_on_half.sync_stage2; \
        release bench.dut.u_port``n``.u_regs.u_sync_full_saw_half.sync_stage1; \
        release bench.dut.u_port``n``.u_regs.u_sync_full_saw_half.sync_stage2; \
        release bench.dut.u_port``n``.u_regs.u_sync_half_saw_full.sync_stage1; \
        release bench.dut.u_port``n``.u_regs.u_sync_half_saw_full.sync_stage2; \
        release bench.dut.u_port``n``.u_regs.mux_half; \
        release bench.dut.u_port``n``.u_regs.reset_cycles; \
        release bench.dut.u_port``n``.u_regs.rate_half; \
        release bench.dut.u_port``n``.u_regs.sel_q; \
        release bench.dut.u_port``n``.core_reset; \
        release bench.dut.u_port``n``.u_reset_core.sync_stage2; \
        release bench.dut.u_port``n``.u_reset_core.sync_stage1; \
        release bench.dut.u_port``n``.u_reset_lane.sync_stage1; \
        release bench.dut.u_port``n``.u_reset_lane.sync_stage2; \
        release bench.dut.u_port``n``.u_sync_soft_reset.sync_stage1; \
        release bench.dut.u_port``n``.u_sync_soft_reset.sync_stage2; \
        release bench.dut.u_port``n``.lane_reset; \
        #0.1; \
        start_taken[n] = {bench.dut.u_port``n``.u_rate_mux.on_half, \
                          bench.dut.u_port``n``.u_rate_mux.u_sync_full_on.sync_stage2, \
                          bench.dut.u_port``n``.u_rate_mux.u_sync_full_on.sync_stage1, \
                          bench.dut.u_port``n``.u_rate_mux.u_sync_select_half.sync_stage2, \
                          bench.dut.u_port``n``.u_rate_mux.u_sync_select_half.sync_stage1, \
                          bench.dut.u_port``n``.u_rate_mux.on_full, \
                          bench.dut.u_port``n``.u_rate_mux.u_sync_half_on.sync_stage2, \
                          bench.dut.u_port``n``.u_rate_mux.u_sync_half_on.sync_stage1, \
                          bench.dut.u_port``n``.u_rate_mux.u_sync_select_full.sync_stage2, \
                          bench.dut.u_port``n``.u_rate_mux.u_sync_select_full.sync_stage1} === MUX_START[n] \
                         && bench.dut.u_port``n``.u_regs.u_sync_on_full.sync_stage1 === VIEW_START[n][0] \
                         && bench.dut.u_port``n``.u_regs.u_sync_on_full.sync_stage2 === VIEW_START[n][1] \
                         && bench.dut.u_port``n``.u_regs.u_sync_on_half.sync_stage1 === VIEW_START[n][2] \
                         && bench.dut.u_port``n``.u_regs.u_sync_on_half.sync_stage2 === VIEW_START[n][3] \
                         && bench.dut.u_port``n``.u_regs.u_sync_full_saw_half.sync_stage1 === VIEW_START[n][4] \
                         && bench.dut.u_port``n``.u_regs.u_sync_full_saw_half.sync_stage2 === VIEW_START[n][5] \
                         && bench.dut.u_port``n``.u_regs.u_sync_half_saw_full.sync_stage1 === VIEW_START[n][6] \
                         && bench.dut.u_port``n``.u_regs.u_sync_half_saw_full.sync_stage2 === VIEW_START[n][7] \
                         && bench.dut.u_port``n``.u_regs.mux_half === SELECT_START[n] \
                         && bench.dut.u_port``n``.u_regs.reset_cycles === CYCLES_START[n] \
                         && bench.dut.u_port``n``.u_regs.rate_half === RATE_START[n] \
                         && bench.dut.u_port``n``.u_regs.sel_q === 1'b0 \
                         && bench.dut.u_port``n``.core_reset === CORE_START[n][0] \
                         && bench.dut.u_port``n``.u_reset_core.sync_stage2 === CORE_START[n][1] \
                         && bench.dut.u_port``n``.u_reset_core.sync_stage1 === CORE_START[n][2] \
                         && bench.dut.u_port``n``.u_reset_lane.sync_stage2 === 1'b1; \
      end \
    end \
    \
    always @(posedge bench.lclk_full[n]) begin \
      if (first_full_clock[n] < 0) first_full_clock[n] = $realtime; \
    end \
    \
    always @(posedge bench.lclk_half[n]) begin \
      if (first_half_clock[n] < 0) first_half_clock[n] = $realtime; \
    end \
    \
    always @(negedge bench.dut.u_port``n``.lclk) begin \
      if (last_rise[n] > 0) phase(n, $realtime - last_rise[n]); \
      last_fall[n] = $realtime; \
    end \
    \
    always @(posedge bench.dut.u_port``n``.lclk) begin \
      if (last_fall[n] > 0) phase(n, $realtime - last_fall[n]); \
      last_rise[n] = $realtime; \
      if (first_edge[n] < 0) first_edge[n] = $realtime; \
      if (first_full_edge[n] < 0 && bench.dut.u_port``n``.lclk_full === 1'b1 \
          && bench.dut.u_port``n``.u_rate_mux.on_full === 1'b1) first_full_edge[n] = $realtime; \
      if (bench.rst_lane_n === 1'b0) edges_in_reset[n]++; \
      if (lane_reset_at[n] < 0 && bench.dut.u_port``n``.lane_reset === 1'b1) lane_reset_at[n] = $realtime; \
    end

  // Phases at the mux output. A short one is under 445 ps, half a full-rate period less 0.5 ps for the
  // bench's clock rates of up to 100 ppm fast and the 0.1 ps rounding of its edges.
  function automatic void phase(int p, realtime length);
    if (shortest_phase[p] < 0 || length < shortest_phase[p]) begin
      shortest_phase[p] = length;
    end
    if (length < 0.445) begin
      last_short_at[p] = $realtime;
    end
  endfunction

  `POWER_UP_PORT(0)
  `POWER_UP_PORT(1)
  `POWER_UP_PORT(2)
  `POWER_UP_PORT(3)
  `POWER_UP_PORT(4)
  `POWER_UP_PORT(5)
  `POWER_UP_PORT(6)
  `POWER_UP_PORT(7)

  function automatic bit near(realtime measured, real expected);
    return measured > expected - 0.00005 && measured < expected + 0.00005;
  endfunction

  initial begin
    @(posedge bench.lane_clocks_paused);
    if (!bus_start_taken) begin
      bench.fail("the forced start of the bus registers did not take");
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("POWER-UP port %0d: first lane clock edge %0.4f ns, first full-rate edge %0.4f ns, %0d edges with rst_lane_n low, lane reset on the edge at %0.4f ns, shortest phase %0.4f ns, last phase under 445 ps %s",
               p, first_edge[p], first_full_edge[p], edges_in_reset[p], lane_reset_at[p], shortest_phase[p],
               last_short_at[p] < 0 ? "none" : $sformatf("ending at %0.4f ns", last_short_at[p]));
      if (forced && !start_taken[p]) begin
        bench.fail($sformatf("port %0d: the forced start state did not take", p));
      end
      if (forced && (!near(first_full_clock[p], FULL_OFFSET_PS[p] / 1000.0 + 0.4455)
                     || !near(first_half_clock[p], HALF_OFFSET_PS[p] / 1000.0 + 0.891))) begin
        bench.fail($sformatf("port %0d: word clocks first rose at %0.4f and %0.4f ns, not at the forced offsets",
                             p, first_full_clock[p], first_half_clock[p]));
      end
      if (edges_in_reset[p] == 0) begin
        bench.fail($sformatf("port %0d: the lane reset synchronizer saw no edge while rst_lane_n was low", p));
      end
      if (lane_reset_at[p] < 0) begin
        bench.fail($sformatf("port %0d: the lane reset never reached the lane domain", p));
      end
    end
  end

endmodule
