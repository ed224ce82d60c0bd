// Bin writer of one port. A stub word is registered on arrival, its age against
// the crossing counter is prepared in the next stage and judged in the third,
// where the bin's fill count is read, incremented and written back in the same
// cycle, so that stubs of one bin can follow back to back. An accepted stub is
// written into its half of one SRAM word through the bit mask. When the read
// scheduler clears the two bins of a closed crossing, the writer keeps their
// counts for it.
module ssr_bin_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Port
  input  logic        stub_valid,
  input  logic [44:0] stub_word,

  // Crossing counter
  input  logic [11:0] crossing,
  input  logic        crossing_step,
  input  logic        stub_enable,
  input  logic        flush,

  // Read scheduler
  input  logic        bin_clear,
  input  logic [3:0]  bin_index,
  output logic [3:0]  closed_count [2],

  // SRAM write port
  output logic        ram_write_enable,
  output logic [6:0]  ram_write_address,
  output logic [31:0] ram_write_data,
  output logic [1:0]  ram_write_half,

  // Counters
  output logic [15:0] late_count,
  output logic [15:0] early_count,
  output logic [15:0] overflow_count
);

  localparam logic [3:0] BIN_SIZE = 4'd8;

  // Local copy of the counter
  // The writers sit beside their SRAMs, far from the counter, so its state is
  // registered here first. The whole pipeline then runs one cycle behind the
  // counter, which the read scheduler's plan allows for.
  logic [11:0] local_crossing;
  logic        local_step;
  logic        local_enable;
  logic        local_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_crossing <= '0;
      local_step <= 1'b0;
      local_enable <= 1'b0;
      local_flush <= 1'b0;
    end else begin
      local_crossing <= crossing;
      local_step <= crossing_step;
      local_enable <= stub_enable;
      local_flush <= flush;
    end
  end

  // Arrival
  // Nothing but the register here, because the stub word comes from up to
  // 260 um away.
  logic        arrival_valid;
  logic [44:0] arrival_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= stub_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_word <= stub_word;
  end

  // Age against the current crossing
  // The signed difference is compared against both wrap cases, so no second
  // adder adds 3564. The result is prepared for either counter state of the
  // next cycle: unchanged, or one crossing on.
  logic signed [12:0] difference;
  logic               accept_if_hold;
  logic               accept_if_step;
  logic               early_if_hold;
  logic               early_if_step;

  assign difference = $signed({1'b0, local_crossing}) - $signed({1'b0, arrival_word[43:32]});

  always_comb begin
    if (!difference[12]) begin
      accept_if_hold = (difference <= 13'sd8);
      accept_if_step = (difference <= 13'sd7) || (difference == 13'sd3563);
      early_if_hold = (difference >= 13'sd1782);
      early_if_step = (difference >= 13'sd1781) && (difference != 13'sd3563);
    end else begin
      accept_if_hold = (difference <= -13'sd3556);
      accept_if_step = (difference <= -13'sd3557) || (difference == -13'sd1);
      early_if_hold = (difference >= -13'sd1782);
      early_if_step = (difference >= -13'sd1783) && (difference != -13'sd1);
    end
  end

  logic        judge_valid;
  logic [4:0]  judge_bin;
  logic        judge_accept_if_hold;
  logic        judge_accept_if_step;
  logic        judge_early_if_hold;
  logic        judge_early_if_step;
  logic [31:0] judge_stub;
  logic        judge_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    judge_bin <= {arrival_word[35:32], arrival_word[44]};
    judge_accept_if_hold <= accept_if_hold;
    judge_accept_if_step <= accept_if_step;
    judge_early_if_hold <= early_if_hold;
    judge_early_if_step <= early_if_step;
  end

  ssr_clock_gate u_judge_gate (
    .clk         (clk),
    .enable      (arrival_valid),
    .test_enable (scan_en),
    .gclk        (judge_clock)
  );

  always_ff @(posedge judge_clock) begin
    judge_stub <= arrival_word[31:0];
  end

  // Judgement and fill count
  logic [3:0] fill_count [32];
  logic [3:0] count_now;
  logic       in_window;
  logic       early;
  logic       store;
  logic       late_event;
  logic       early_event;
  logic       overflow_event;

  assign in_window = local_step ? judge_accept_if_step : judge_accept_if_hold;
  assign early = local_step ? judge_early_if_step : judge_early_if_hold;
  assign count_now = fill_count[judge_bin];

  assign store = judge_valid & local_enable & in_window & (count_now != BIN_SIZE);
  assign late_event = judge_valid & (~local_enable | (~in_window & ~early));
  assign early_event = judge_valid & local_enable & ~in_window & early;
  assign overflow_event = judge_valid & local_enable & in_window & (count_now == BIN_SIZE);

  // The counts change only in a cycle that judges a stub, clears bins, flushes
  // or resets, so they load behind a gate opened by those registers. The store
  // itself comes too late in the cycle for the gate.
  logic count_clock;

  ssr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (judge_valid | bin_clear | local_flush | rst),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (rst || local_flush || (bin_clear && bin_index == entry[4:1])) begin
        fill_count[entry] <= '0;
      end else if (store && judge_bin == entry[4:0]) begin
        fill_count[entry] <= count_now + 4'd1;
      end
    end
  end

  // Counts of the closed bins
  always_ff @(posedge clk) begin
    if (bin_clear) begin
      closed_count[0] <= fill_count[{bin_index, 1'b0}];
      closed_count[1] <= fill_count[{bin_index, 1'b1}];
    end
  end

  // SRAM write
  // Even arrival slots go to bits 63:32 and odd ones to 31:0.
  logic write_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_write_enable <= 1'b0;
    end else begin
      ram_write_enable <= store;
    end
  end

  always_ff @(posedge clk) begin
    ram_write_address <= {judge_bin, count_now[2:1]};
    ram_write_half <= count_now[0] ? 2'b01 : 2'b10;
  end

  ssr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (judge_valid),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    ram_write_data <= judge_stub;
  end

  // Drop counters
  logic late_seen;
  logic early_seen;
  logic overflow_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_seen <= 1'b0;
      early_seen <= 1'b0;
      overflow_seen <= 1'b0;
      late_count <= '0;
      early_count <= '0;
      overflow_count <= '0;
    end else begin
      late_seen <= late_event;
      early_seen <= early_event;
      overflow_seen <= overflow_event;
      if (late_seen) begin
        late_count <= late_count + 16'd1;
      end
      if (early_seen) begin
        early_count <= early_count + 16'd1;
      end
      if (overflow_seen) begin
        overflow_count <= overflow_count + 16'd1;
      end
    end
  end

endmodule
