// The bench's resets run with every port's rate mux and word clocks started in a chosen state.
// +start=free leaves the start to the simulator and only reports.
`timescale 1ns / 100fs

module power_up_worst_tb;

  dalkey_ssr_tb bench ();

  localparam int PORTS = 8;

  // Start of each port
  // Mux bits, from bit 0: full side's rate synchronizer (two stages), its synchronizer of on_half (two
  // stages), on_full, then the half side's likewise and on_half. RATE_CLEARED_AT is the cclk edge on which
  // the core reset clears the rate bit and the mux select (0: both start at 0). Ports 0 and 1 hold the
  // latest first full-rate edge and the latest first edge of the search, ports 2 to 7 steady half rate, all
  // ones, all zeros and steady full rate at the same two phases.
  localparam int FULL_OFFSET_PS [PORTS] = '{249, 250, 249, 250, 249, 249, 250, 249};
  localparam int HALF_OFFSET_PS [PORTS] = '{695, 1781, 695, 1781, 695, 695, 1781, 695};
  localparam logic [9:0] MUX_START [PORTS] = '{
    10'b0000000001, 10'b0000000001, 10'b1001101111, 10'b1001101111,
    10'b1111111111, 10'b0000000000, 10'b0000000000, 10'b0000010000
  };
  localparam int RATE_CLEARED_AT [PORTS] = '{4, 4, 4, 4, 4, 4, 4, 0};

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
        force bench.dut.u_port``n``.u_regs.rate_half = RATE_CLEARED_AT[n] > 0; \
        force bench.dut.u_port``n``.u_regs.mux_half = RATE_CLEARED_AT[n] > 0; \
        force bench.dut.u_port``n``.core_reset = RATE_CLEARED_AT[n] == 1; \
        force bench.dut.u_port``n``.u_reset_core.sync_stage2 = RATE_CLEARED_AT[n] >= 3; \
        force bench.dut.u_port``n``.u_reset_core.sync_stage1 = RATE_CLEARED_AT[n] >= 4; \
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
        release bench.dut.u_port``n``.u_regs.rate_half; \
        release bench.dut.u_port``n``.u_regs.mux_half; \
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
                         && bench.dut.u_port``n``.u_regs.rate_half === (RATE_CLEARED_AT[n] > 0) \
                         && bench.dut.u_port``n``.u_regs.mux_half === (RATE_CLEARED_AT[n] > 0) \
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
