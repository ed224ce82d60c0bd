// Rate mux and port registers of one port, joined as in ssr_port, for the break-before-make proof

// Timed clocks: cclk and lclk_full have a period of STEPS steps, lclk_half 2 * STEPS. With STEPS 8 a
// step stands for 891 ps / 8, about 111 ps. Each clock starts from a free phase and has a free high time of
// 3 to 5 steps in 8 (7 to 9 in 16 for lclk_half; with STEPS 16, 7 to 9 in 16 and 14 to 18 in 32), so 37.5 to
// 62.5 % (43.75 to 56.25 %) high. Each clock may stretch by one step at any time, at most once in STRETCH_GAP of
// its half periods: one step in 8 half periods is 3.1 % of lclk_full and cclk and 1.6 % of lclk_half, against
// the 200 ppm each may be off. Edges of two clocks in the same step are simultaneous: a flip-flop samples the
// value from before the other clock's edge, and a skewed synchronizer may sample it one edge later still.
`ifndef STEPS
`define STEPS 8
`endif
`ifndef STRETCH_GAP
`define STRETCH_GAP 8
`endif
// The cclk edge after the select's rise at which rate_mux_rise_harness asserts the mux settled on half, and from
// which rate_select_harness lets the core reset change the select (RESET_HOLD_CYCLES in ssr_port_regs)
`ifndef SETTLED_EDGE
`define SETTLED_EDGE 15
`endif

module rate_select_harness (
`ifdef CLOCK_TIMED
  input logic        global_clock,
`else
`ifdef RESET_LEMMA
  input logic        global_clock,
`endif
  input logic        lclk_full,
  input logic        lclk_half,
  input logic        cclk,
`endif
  input logic        reset,
  input logic        reg_sel,
  input logic        reg_write,
  input logic [5:0]  reg_addr,
  input logic [31:0] reg_wdata
);

`ifdef CLOCK_TIMED
  // Timed clocks
  logic lclk_full;
  logic lclk_half;
  logic cclk;

  timed_clock #(
    .HALF_PERIOD (`STEPS / 2),
    .STRETCH_GAP (`STRETCH_GAP)
  ) u_timed_cclk (
    .global_clock (global_clock),
    .clk          (cclk)
  );

  timed_clock #(
    .HALF_PERIOD (`STEPS / 2),
    .STRETCH_GAP (`STRETCH_GAP)
  ) u_timed_full (
    .global_clock (global_clock),
    .clk          (lclk_full)
  );

  timed_clock #(
    .HALF_PERIOD (`STEPS),
    .STRETCH_GAP (`STRETCH_GAP)
  ) u_timed_half (
    .global_clock (global_clock),
    .clk          (lclk_half)
  );
`endif

  logic mux_half;
  logic mux_on_full;
  logic mux_on_half;
  logic mux_full_saw_half;
  logic mux_half_saw_full;

  ssr_rate_mux u_rate_mux (
    .lclk_full     (lclk_full),
    .lclk_half     (lclk_half),
    .tclk          (1'b0),
    .test_mode     (1'b0),
    .rate_half     (mux_half),
    .lclk          (),
    .on_full       (mux_on_full),
    .on_half       (mux_on_half),
    .full_saw_half (mux_full_saw_half),
    .half_saw_full (mux_half_saw_full)
  );

  ssr_port_regs u_regs (
    .clk               (cclk),
    .reset             (reset),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .reg_sel           (reg_sel),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (),
    .reg_rdata         (),
    .lane_enable       (),
    .mux_half          (mux_half),
    .lane_soft_reset   (),
    .sector_boundary   (),
    .phi0              (),
    .pitch             (),
    .z0                (),
    .r0                (),
    .lane_locked       ('0),
    .lane_idle         ('0),
    .mux_on_full       (mux_on_full),
    .mux_on_half       (mux_on_half),
    .mux_full_saw_half (mux_full_saw_half),
    .mux_half_saw_full (mux_half_saw_full),
    .drop_gray         ('0),
    .drop_changed      ('0)
  );

  // Core reset
  // The count runs on cclk, so reset is high for the first two cclk edges however many solver steps they
  // take. With RESET_FREE it may rise again at any later time.
  logic [1:0] cclk_edges = '0;

  always_ff @(posedge cclk) begin
    if (cclk_edges != 2'd3) begin
      cclk_edges <= cclk_edges + 2'd1;
    end
  end

  always @* begin
    if (cclk_edges < 2'd2) begin
      assume (reset);
`ifndef RESET_FREE
    end else begin
      assume (!reset);
`endif
    end
  end

  // Break before make
`ifndef RESET_LEMMA
  always @* begin
    assert (!(mux_on_full && mux_on_half));
  end
`else
  // The core reset at any time, in two proofs. rate_mux_rise_harness shows under timed clocks that a select to
  // half that rises on a mux settled on full and stays 1 finds the mux settled on half, with the port
  // registers' views of on_full and half_saw_full low, at the SETTLED_EDGE-th cclk edge after the rise
  // (half_settled_in_time). This harness assumes that, with untimed clocks, and shows break-before-make, that
  // the select only rises on a mux settled on full with those views high (settled_at_rise), and that the core
  // reset's count only starts after the select has risen (reset_after_rise), so that its forced change to full
  // comes at the 15th cclk edge after the rise or later. Each proof assumes the other's property only at a
  // step the property does not depend on, so both properties hold at every step: at the first step at which one
  // failed, the other proof would fail, as the assumption at an edge rests on the rise 15 cclk edges before it.
  logic [3:0] half_edges = '0;
  logic [3:0] half_edges_before = '0;
  logic mux_half_before = 1'b0;
  logic settled_at_rise;
  logic half_settled_in_time;
  logic reset_after_rise;

  mux_state_watch u_watch ();

  // cclk edges since the rise that found the select at half, as in rate_mux_rise_harness
  always_ff @(posedge cclk) begin
    if (!mux_half) begin
      half_edges <= '0;
    end else if (half_edges != 4'd15) begin
      half_edges <= half_edges + 4'd1;
    end
  end

  always_ff @(posedge global_clock) begin
    half_edges_before <= half_edges;
    mux_half_before <= mux_half;
  end

  // Both stages of the port registers' views of on_full and of the half side's view of it
  logic [3:0] full_views;

  assign full_views = {u_regs.u_sync_on_full.sync_stage1, u_regs.u_sync_on_full.sync_stage2,
                       u_regs.u_sync_half_saw_full.sync_stage1, u_regs.u_sync_half_saw_full.sync_stage2};
  assign settled_at_rise = !(mux_half && !mux_half_before) || (u_watch.settled_full && full_views == 4'b1111);
  assign half_settled_in_time = !(half_edges == 4'd`SETTLED_EDGE && half_edges_before == 4'd`SETTLED_EDGE - 4'd1)
                              || (u_watch.settled_half && full_views == 4'b0000);
  assign reset_after_rise = !(mux_half && 32'(half_edges) < $countones(u_regs.reset_cycles));

  always @* begin
    assume (half_settled_in_time);
    assert (!(mux_on_full && mux_on_half) && settled_at_rise && reset_after_rise);
  end
`endif

  // Both settled states, and the way back
  logic half_was_on = 1'b0;

  always_ff @(negedge lclk_half) begin
    half_was_on <= half_was_on | mux_on_half;
  end

`ifndef CLOCK_TIMED
  always @* begin
    cover (mux_on_half && !mux_on_full);
    cover (half_was_on && mux_on_full && !mux_on_half);
  end
`else
  // Core reset during a switch to half rate, and both ways back to full
  logic reset_in_switch = 1'b0;
  logic forced_clear = 1'b0;
  logic settled_clear = 1'b0;

  always_ff @(posedge cclk) begin
    reset_in_switch <= reset & (reset_in_switch | (mux_half & !mux_on_half));
    if (reset_in_switch && u_regs.reset_held && mux_half && !(u_regs.settled_full || u_regs.settled_half)) begin
      forced_clear <= 1'b1;
    end
    if (reset_in_switch && !u_regs.reset_held && mux_half && u_regs.settled_half) begin
      settled_clear <= 1'b1;
    end
  end

  always @* begin
    cover (reset && mux_half && !mux_on_half);
    cover (forced_clear && mux_on_full && !mux_on_half);
    cover (settled_clear && mux_on_full && !mux_on_half);
  end

`ifdef COVER_GUIDE
  // The cover task steers the bus and the reset to shorten its search: after start the bus only writes CONTROL
  // with the rate bit set, and the reset is off until the select turns to half and on from then on, so it rises
  // in the first cclk cycle of the switch. A state reached under these extra assumptions is reached without them.
  logic select_was_half = 1'b0;

  always_ff @(posedge cclk) begin
    select_was_half <= select_was_half | mux_half;
  end

  always @* begin
    assume (!reg_sel || (reg_write && reg_addr == 6'h13 && reg_wdata[0]));
    if (cclk_edges >= 2'd2) begin
      assume (reset == (select_was_half || mux_half));
    end
  end
`endif
`endif

endmodule

`ifdef CLOCK_TIMED
// The rate mux alone under timed clocks, from the step at which its select rises at a cclk edge: any state of
// the clocks and of the skewed synchronizers' miss flags, the mux settled on full and the port registers' views
// of on_full and half_saw_full high, the select at half from then on. At the SETTLED_EDGE-th cclk edge after the
// rise the mux must have settled on half and those views must be low. The flip-flops of the mux, of the views
// and of the clocks start free (no setundef -init in rate_select.sby for this task) under the assumptions of
// step 0, so the bounded search from step 0 covers every rise. The 15th edge comes by step 15 * STEPS plus the
// stretches, and the search asserts that it has come by step 16 * STEPS - 1 and runs to step 16 * STEPS + 1,
// so it covers the whole way there.
module rate_mux_rise_harness (
  input logic global_clock
);

  logic cclk;
  logic lclk_full;
  logic lclk_half;
  logic mux_on_full;
  logic mux_on_half;

  timed_clock #(
    .HALF_PERIOD (`STEPS / 2),
    .STRETCH_GAP (`STRETCH_GAP)
  ) u_timed_cclk (
    .global_clock (global_clock),
    .clk          (cclk)
  );

  timed_clock #(
    .HALF_PERIOD (`STEPS / 2),
    .STRETCH_GAP (`STRETCH_GAP)
  ) u_timed_full (
    .global_clock (global_clock),
    .clk          (lclk_full)
  );

  timed_clock #(
    .HALF_PERIOD (`STEPS),
    .STRETCH_GAP (`STRETCH_GAP)
  ) u_timed_half (
    .global_clock (global_clock),
    .clk          (lclk_half)
  );

  ssr_rate_mux u_rate_mux (
    .lclk_full     (lclk_full),
    .lclk_half     (lclk_half),
    .tclk          (1'b0),
    .test_mode     (1'b0),
    .rate_half     (1'b1),
    .lclk          (),
    .on_full       (mux_on_full),
    .on_half       (mux_on_half),
    .full_saw_half (),
    .half_saw_full ()
  );

  mux_state_watch u_watch ();

  // The port registers' views of on_full and of the half side's view of it, as in ssr_port_regs
  logic on_full_seen;
  logic half_saw_full_seen;
  logic [3:0] full_views;

  ssr_sync u_sync_on_full (
    .clk (cclk),
    .d   (mux_on_full),
    .q   (on_full_seen)
  );

  ssr_sync u_sync_half_saw_full (
    .clk (cclk),
    .d   (u_rate_mux.half_saw_full),
    .q   (half_saw_full_seen)
  );

  assign full_views = {u_sync_on_full.sync_stage1, u_sync_on_full.sync_stage2, u_sync_half_saw_full.sync_stage1,
                       u_sync_half_saw_full.sync_stage2};

  // Step 0 is the rise: cclk has just risen there, and its edge is not counted
  logic first = 1'b1;
  logic cclk_before = 1'b1;
  logic [3:0] half_edges = '0;
  logic [3:0] half_edges_now;
  logic [7:0] steps = '0;

  assign half_edges_now = half_edges + 4'((cclk && !cclk_before && half_edges != 4'd15) ? 1 : 0);

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    cclk_before <= cclk;
    half_edges <= half_edges_now;
    if (steps != 8'hff) begin
      steps <= steps + 8'd1;
    end
  end

  always @* begin
    if (first) begin
      assume (u_watch.settled_full && full_views == 4'b1111 && u_timed_cclk.position == '0);
    end
    assert (!(half_edges_now == 4'd`SETTLED_EDGE && half_edges == 4'd`SETTLED_EDGE - 4'd1)
            || (u_watch.settled_half && full_views == 4'b0000));
    assert (steps < 8'(16 * `STEPS - 1) || half_edges_now == 4'd15);
  end

endmodule
`endif

`ifdef RESET_LEMMA
`define MUX_STATE_WATCH
`endif
`ifdef CLOCK_TIMED
`define MUX_STATE_WATCH
`endif
`ifdef MUX_STATE_WATCH
// The mux settled on full or on half: its enables and both stages of every synchronizer as they stay while the
// select keeps its value, read from the instance u_rate_mux of the module that binds this one
module mux_state_watch;

  logic settled_full;
  logic settled_half;
  logic [1:0] select_full;
  logic [1:0] half_on;
  logic [1:0] select_half;
  logic [1:0] full_on;

  assign select_full = {u_rate_mux.u_sync_select_full.sync_stage1, u_rate_mux.u_sync_select_full.sync_stage2};
  assign half_on = {u_rate_mux.u_sync_half_on.sync_stage1, u_rate_mux.u_sync_half_on.sync_stage2};
  assign select_half = {u_rate_mux.u_sync_select_half.sync_stage1, u_rate_mux.u_sync_select_half.sync_stage2};
  assign full_on = {u_rate_mux.u_sync_full_on.sync_stage1, u_rate_mux.u_sync_full_on.sync_stage2};
  assign settled_full = u_rate_mux.on_full & !u_rate_mux.on_half & (select_full == 2'b00) & (half_on == 2'b00)
                      & (select_half == 2'b00) & (full_on == 2'b11);
  assign settled_half = !u_rate_mux.on_full & u_rate_mux.on_half & (select_full == 2'b11) & (half_on == 2'b11)
                      & (select_half == 2'b11) & (full_on == 2'b00);

endmodule
`endif

`ifdef CLOCK_TIMED
// One clock of the timed model, on the solver's steps. The flow turns its flip-flops, on global_clock, into
// global-clock ones (formalff -clk2ff in rate_select.sby), so the position advances by one in every solver step,
// or holds for one step when the clock stretches.
module timed_clock #(
  parameter int HALF_PERIOD = 4,
  parameter int HIGH_SLACK = HALF_PERIOD >= 16 ? HALF_PERIOD / 8 : 1,
  parameter int STRETCH_GAP = 8
) (
  input  logic global_clock,
  output logic clk
);

  localparam int PERIOD = 2 * HALF_PERIOD;
  localparam int WIDTH = $clog2(PERIOD);
  localparam int GAP_WIDTH = $clog2(STRETCH_GAP);

  // Phase (position in the period at the first step), high time, and the stretches
  (* anyconst *) wire [WIDTH-1:0] phase;
  (* anyconst *) wire [WIDTH-1:0] high_time;
  (* anyseq *) wire stretch;
`ifdef CLOCK_FREE_START
  logic started;
  logic [WIDTH-1:0] count;
  logic [GAP_WIDTH-1:0] halves_since_stretch;
`else
  logic started = 1'b0;
  logic [WIDTH-1:0] count = '0;
  logic [GAP_WIDTH-1:0] halves_since_stretch = GAP_WIDTH'(STRETCH_GAP - 1);
`endif
  logic [WIDTH-1:0] position;
  logic half_ends;
  logic hold;

  always @* begin
    assume (high_time >= WIDTH'(HALF_PERIOD - HIGH_SLACK) && high_time <= WIDTH'(HALF_PERIOD + HIGH_SLACK));
  end

  // High from position 0 to high_time - 1, low to PERIOD - 1
  assign position = started ? count : phase;
  assign clk = position < high_time;
  assign half_ends = (position == high_time - 1'b1) || (position == WIDTH'(PERIOD - 1));
  assign hold = stretch & (halves_since_stretch == GAP_WIDTH'(STRETCH_GAP - 1));

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    if (hold) begin
      count <= position;
      halves_since_stretch <= '0;
    end else begin
      count <= position + 1'b1;
      if (half_ends && halves_since_stretch != GAP_WIDTH'(STRETCH_GAP - 1)) begin
        halves_since_stretch <= halves_since_stretch + 1'b1;
      end
    end
  end

endmodule
`endif

`ifdef SYNC_SKEW
// Synchronizer with one edge of skew, in place of ssr_sync. The first stage may keep its old value for one
// edge after d changes, by a free choice in every synchronizer. This stands for a metastable first stage that
// resolves to the old value, or for a longer wire into one synchronizer than into another of the same clock,
// which the free order of the clock edges alone does not give.
module ssr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* anyseq *) wire [WIDTH-1:0] miss;
  logic [WIDTH-1:0] missed;
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] keep;

  assign keep = miss & ~missed & (d ^ sync_stage1);

  always_ff @(posedge clk) begin
    sync_stage1 <= (sync_stage1 & keep) | (d & ~keep);
    sync_stage2 <= sync_stage1;
    missed <= keep;
  end

  assign q = sync_stage2;

endmodule
`endif
