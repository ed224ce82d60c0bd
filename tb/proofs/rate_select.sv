// Rate mux and port registers of one port, joined as in ssr_port, for the break-before-make proof
module rate_select_harness (
  input logic        lclk_full,
  input logic        lclk_half,
  input logic        cclk,
  input logic        reset,
  input logic        reg_sel,
  input logic        reg_write,
  input logic [5:0]  reg_addr,
  input logic [31:0] reg_wdata
);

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
  always @* begin
    assert (!(mux_on_full && mux_on_half));
  end

  // Both settled states, and the way back
  logic half_was_on = 1'b0;

  always_ff @(negedge lclk_half) begin
    half_was_on <= half_was_on | mux_on_half;
  end

  always @* begin
    cover (mux_on_half && !mux_on_full);
    cover (half_was_on && mux_on_full && !mux_on_half);
  end

endmodule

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
