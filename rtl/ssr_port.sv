// Port partition: nine lanes, each aligned, formatted and queued on the lane
// clock, merged round-robin into an asynchronous FIFO and handed to cclk as
// one stub word a cycle. The lane clock is the rate mux output, and the
// register block on cclk holds the module constants and the port status.
module ssr_port #(
  parameter int LANE_FIFO_DEPTH = 8
) (
  input  logic [7:0]  lane0_data,
  input  logic [7:0]  lane1_data,
  input  logic [7:0]  lane2_data,
  input  logic [7:0]  lane3_data,
  input  logic [7:0]  lane4_data,
  input  logic [7:0]  lane5_data,
  input  logic [7:0]  lane6_data,
  input  logic [7:0]  lane7_data,
  input  logic [7:0]  lane8_data,
  input  logic        lclk_full,
  input  logic        lclk_half,
  input  logic        cclk,
  input  logic        tclk,
  input  logic        rst_core_n,
  input  logic        rst_lane_n,
  output logic        stub_valid,
  output logic [44:0] stub_word,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register block signals
  logic [8:0]       lane_enable;
  logic             mux_half;
  logic             lane_soft_reset;
  logic [11:0]      sector_boundary;
  logic [8:0][11:0] phi0;
  logic [8:0][7:0]  pitch;
  logic [8:0][7:0]  z0;
  logic [8:0][6:0]  r0;
  logic [8:0]       lane_locked;
  logic [8:0]       lane_idle;
  logic [8:0][15:0] drop_gray;
  logic [8:0]       drop_changed;
  logic             mux_on_full;
  logic             mux_on_half;
  logic             mux_full_saw_half;
  logic             mux_half_saw_full;

  // Lane clock
  logic lclk;

  ssr_rate_mux u_rate_mux (
    .lclk_full     (lclk_full),
    .lclk_half     (lclk_half),
    .tclk          (tclk),
    .test_mode     (test_mode),
    .rate_half     (mux_half),
    .lclk          (lclk),
    .on_full       (mux_on_full),
    .on_half       (mux_on_half),
    .full_saw_half (mux_full_saw_half),
    .half_saw_full (mux_half_saw_full)
  );

  // Core reset
  logic core_reset_sync;
  logic core_reset;

  ssr_reset_sync u_reset_core (
    .clk         (cclk),
    .rst_async_n (rst_core_n),
    .rst         (core_reset_sync)
  );

  always_ff @(posedge cclk) begin
    core_reset <= core_reset_sync;
  end

  // Lane reset, from the pin or the soft reset bit
  logic lane_pin_reset;
  logic lane_soft_reset_seen;
  logic lane_reset;

  ssr_reset_sync u_reset_lane (
    .clk         (lclk),
    .rst_async_n (rst_lane_n),
    .rst         (lane_pin_reset)
  );

  ssr_sync u_sync_soft_reset (
    .clk (lclk),
    .d   (lane_soft_reset),
    .q   (lane_soft_reset_seen)
  );

  always_ff @(posedge lclk) begin
    lane_reset <= lane_pin_reset | lane_soft_reset_seen;
  end

  // Rate and lane enables in the lane clock
  logic       rate_half_seen;
  logic [8:0] lane_enable_seen;

  ssr_sync u_sync_rate (
    .clk (lclk),
    .d   (mux_half),
    .q   (rate_half_seen)
  );

  ssr_sync #(
    .WIDTH (9)
  ) u_sync_lane_enable (
    .clk (lclk),
    .d   (lane_enable),
    .q   (lane_enable_seen)
  );

  // The rate mux switches within a cycle of the synchronized rate select's
  // change. Its aligners are cleared at the next edge, so a frame cut by the
  // switch sends no stub with bits taken on both clocks, and the lanes lock
  // again on the new rate.
  logic rate_half_last;
  logic rate_changed;

  always_ff @(posedge lclk) begin
    rate_half_last <= rate_half_seen;
  end

  assign rate_changed = rate_half_seen ^ rate_half_last;

  // Lanes
  logic [8:0][7:0]  lane_data;
  logic [8:0]       fifo_not_empty;
  logic [8:0][43:0] fifo_head;
  logic [8:0]       fifo_pop;

  assign lane_data = {lane8_data, lane7_data, lane6_data, lane5_data, lane4_data, lane3_data, lane2_data, lane1_data, lane0_data};

  for (genvar l = 0; l < 9; l++) begin : g_lane
    logic        clear;
    logic [7:0]  word;
    logic        stub_valid_lane;
    logic [18:0] stub;
    logic [11:0] crossing;
    logic        global_valid;
    logic [43:0] global_word;
    logic        formatter_busy;

    assign clear = lane_reset | ~lane_enable_seen[l];

    ssr_lane_capture u_capture (
      .clk       (lclk),
      .lane_data (lane_data[l]),
      .word      (word)
    );

    ssr_lane_aligner u_aligner (
      .clk        (lclk),
      .clear      (clear | rate_changed),
      .rate_half  (rate_half_seen),
      .word       (word),
      .scan_en    (scan_en),
      .stub_valid (stub_valid_lane),
      .stub       (stub),
      .crossing   (crossing),
      .locked     (lane_locked[l])
    );

    ssr_stub_formatter u_formatter (
      .clk             (lclk),
      .clear           (clear),
      .scan_en         (scan_en),
      .stub_valid      (stub_valid_lane),
      .stub            (stub),
      .crossing        (crossing),
      .phi0            (phi0[l]),
      .pitch           (pitch[l]),
      .z0              (z0[l]),
      .r0              (r0[l]),
      .sector_boundary (sector_boundary),
      .word_valid      (global_valid),
      .word            (global_word),
      .busy            (formatter_busy)
    );

    ssr_lane_fifo #(
      .DEPTH (LANE_FIFO_DEPTH)
    ) u_fifo (
      .clk           (lclk),
      .reset         (lane_reset),
      .clear         (clear),
      .enable        (lane_enable_seen[l]),
      .scan_en       (scan_en),
      .write_valid   (global_valid),
      .write_data    (global_word),
      .pipeline_busy (stub_valid_lane | formatter_busy),
      .pop           (fifo_pop[l]),
      .not_empty     (fifo_not_empty[l]),
      .head          (fifo_head[l]),
      .idle          (lane_idle[l]),
      .drop_gray     (drop_gray[l]),
      .drop_changed  (drop_changed[l])
    );
  end

  // Merge into the asynchronous FIFO
  logic        merge_valid;
  logic [43:0] merge_data;
  logic        merge_ready;
  logic        merge_reset;

  ssr_merge u_merge (
    .clk         (lclk),
    .reset       (merge_reset),
    .scan_en     (scan_en),
    .request     (fifo_not_empty),
    .head        (fifo_head),
    .pop         (fifo_pop),
    .write_ready (merge_ready),
    .write_valid (merge_valid),
    .write_data  (merge_data)
  );

  ssr_async_fifo u_async_fifo (
    .write_clk     (lclk),
    .write_reset   (lane_reset),
    .write_valid   (merge_valid),
    .write_data    (merge_data),
    .write_ready   (merge_ready),
    .write_blocked (merge_reset),
    .read_clk      (cclk),
    .read_reset    (core_reset),
    .read_valid    (stub_valid),
    .read_data     (stub_word),
    .scan_en       (scan_en)
  );

  // Registers
  ssr_port_regs u_regs (
    .clk               (cclk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .reg_sel           (reg_sel),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .lane_enable       (lane_enable),
    .mux_half          (mux_half),
    .lane_soft_reset   (lane_soft_reset),
    .sector_boundary   (sector_boundary),
    .phi0              (phi0),
    .pitch             (pitch),
    .z0                (z0),
    .r0                (r0),
    .lane_locked       (lane_locked),
    .lane_idle         (lane_idle),
    .mux_on_full       (mux_on_full),
    .mux_on_half       (mux_on_half),
    .mux_full_saw_half (mux_full_saw_half),
    .mux_half_saw_full (mux_half_saw_full),
    .drop_gray         (drop_gray),
    .drop_changed      (drop_changed)
  );

endmodule
