// Lane reset of one lane clock edge at the port's pins. In test mode the lane clock is tclk (10 ns), and
// a 12 ns pulse on rst_lane_n, the interface's shortest, meets a single tclk edge when it falls just after
// one. The lane reset then clears the lanes for exactly one lane cycle. The bench sends frames with stubs
// on all nine lanes and gives such a pulse once a trial, one lane cycle later in each trial, so that the
// pulses meet every word position of a frame and with it every stage of the formatters.
//
// The rule, from the interface's section "Resets": a lane reset empties the lane domain and the write side
// of the asynchronous FIFO, and acts two or three lane cycles after rst_lane_n falls; the FIFO's read side
// sees it two or three cclk edges later. So a stub of a frame sent before the pulse may leave the port at
// most LIMIT (6) cclk edges after the first lane clock edge that sampled rst_lane_n low, and never later.
// Stubs are told apart by their frame's crossing number, which counts up through the run.
//
// The bench also reads the formatters' clear and first stage, as coverage only: the run fails unless a
// one-cycle clear met a stub in the first stage of every lane, lane 6 included.
`timescale 1ns / 100fs

module lane_clear_tb;
  import ssr_model_pkg::header_word;

  localparam int LANES = 9;
  localparam int FRAME_WORDS = 28;
  localparam int STUBS = 2;
  localparam int TRIALS = FRAME_WORDS;
  localparam int FRAMES_A_TRIAL = 6;
  localparam int LIMIT = 6;
  localparam logic [5:0] ADDR_LANE_ENABLE = 6'h12;
  localparam logic [5:0] ADDR_STATUS = 6'h15;

  // Clocks: test mode, with tclk on the cclk pin as the top drives it. The word clocks run, as the
  // interface asks of a powered block, but the port does not use them.
  logic tclk = 0;
  logic lclk_full = 0;
  logic lclk_half = 0;
  wire  cclk = tclk;

  always #5.0 tclk = ~tclk;
  always #0.4455 lclk_full = ~lclk_full;
  always #0.891 lclk_half = ~lclk_half;

  longint cycle = 0;

  always @(posedge tclk) begin
    cycle++;
  end

  // Port
  logic [7:0]  lane_data [LANES];
  logic        rst_core_n = 1'b1;
  logic        rst_lane_n = 1'b1;
  logic        stub_valid;
  logic [44:0] stub_word;
  logic        reg_sel = 0;
  logic        reg_write = 0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  scan_out;

  ssr_port dut (
    .lane0_data (lane_data[0]),
    .lane1_data (lane_data[1]),
    .lane2_data (lane_data[2]),
    .lane3_data (lane_data[3]),
    .lane4_data (lane_data[4]),
    .lane5_data (lane_data[5]),
    .lane6_data (lane_data[6]),
    .lane7_data (lane_data[7]),
    .lane8_data (lane_data[8]),
    .lclk_full  (lclk_full),
    .lclk_half  (lclk_half),
    .cclk       (cclk),
    .tclk       (tclk),
    .rst_core_n (rst_core_n),
    .rst_lane_n (rst_lane_n),
    .stub_valid (stub_valid),
    .stub_word  (stub_word),
    .reg_sel    (reg_sel),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b1),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // Lane traffic: byte-aligned frames of one crossing each, STUBS stubs a lane. Stub bytes keep their
  // upper nibble at zero, so that no bit offset of the stream can show a false sync byte.
  int         crossing = 100;
  int         word_index = 0;
  logic [7:0] frame [LANES][FRAME_WORDS];
  longint     sent [LANES];

  function automatic void build_frames();
    logic [31:0] header;
    for (int l = 0; l < LANES; l++) begin
      header = header_word(crossing, STUBS, l % 2);
      for (int w = 0; w < FRAME_WORDS; w++) begin
        frame[l][w] = 8'h00;
      end
      frame[l][0] = header[31:24];
      frame[l][1] = header[23:16];
      frame[l][2] = header[15:8];
      frame[l][3] = header[7:0];
      for (int k = 0; k < STUBS; k++) begin
        frame[l][4 + 3 * k] = 8'($urandom_range(15));
        frame[l][5 + 3 * k] = 8'($urandom_range(15));
        frame[l][6 + 3 * k] = 8'($urandom_range(15));
      end
    end
  endfunction

  // The crossing of the frame on the pins now
  int frame_crossing = 0;

  always @(negedge tclk) begin
    if (word_index == 0) begin
      crossing++;
      build_frames();
      frame_crossing = crossing;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = frame[l][word_index];
    end
    word_index = (word_index + 1) % FRAME_WORDS;
  end

  // Short lane resets: the first tclk edge that sampled rst_lane_n low, and the newest crossing on the
  // pins when it fell. Every stub of that crossing or an older one was sent before the reset.
  longint reset_edge = -1;
  int     reset_crossing = -1;
  int     short_resets = 0;

  // Stubs out, by their lane's r0 (lane + 1); crossing in bits 43:32
  longint received [LANES];
  longint late [LANES];
  bit     watching = 0;
  longint latest_before = 0;

  always @(posedge cclk) begin
    if (!watching) begin
      // the power-up reset has not acted yet
    end else if ($isunknown(stub_valid)) begin
      fail("stub_valid is unknown");
    end else if (stub_valid) begin
      int r;
      int x;
      r = int'(stub_word[6:0]);
      x = int'(stub_word[43:32]);
      if ($isunknown(stub_word)) begin
        fail($sformatf("stub word %h has unknown bits", stub_word));
      end else if (r < 1 || r > LANES) begin
        fail($sformatf("stub with r = %0d, from no lane", r));
      end else begin
        received[r - 1]++;
        if (reset_edge >= 0 && x <= reset_crossing && cycle - reset_edge > latest_before) begin
          latest_before = cycle - reset_edge;
        end
        if (reset_edge >= 0 && cycle > reset_edge + LIMIT && x <= reset_crossing) begin
          late[r - 1]++;
          fail($sformatf("lane %0d: stub of crossing %0d, sent before the lane reset at %0d, left the port %0d cclk edges after it (limit %0d)",
                         r - 1, x, reset_edge, cycle - reset_edge, LIMIT));
        end
      end
    end
  end

  // Coverage: clears of one lane cycle, and those that met a stub in the formatter's first stage
  int one_cycle_clears [LANES];
  int clears_on_stub [LANES];
  int longer_clears [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    int  run = 0;
    bit  on_stub = 0;

    always @(posedge dut.lclk) begin
      if (dut.g_lane[l].clear === 1'b1) begin
        run++;
        if (dut.g_lane[l].u_formatter.valid_position === 1'b1) begin
          on_stub = 1;
        end
      end else if (run > 0) begin
        if (run == 1) begin
          one_cycle_clears[l]++;
          clears_on_stub[l] += on_stub;
        end else begin
          longer_clears[l]++;
        end
        run = 0;
        on_stub = 0;
      end
    end
  end

  // Register bus: one write, answered two edges after reg_sel
  task automatic write_register(logic [5:0] address, logic [31:0] data);
    @(posedge cclk);
    #0.1;
    reg_sel = 1;
    reg_write = 1;
    reg_addr = address;
    reg_wdata = data;
    @(posedge cclk);
    #0.1;
    reg_sel = 0;
    reg_write = 0;
    @(posedge cclk);
    #0.1;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("write of %h unanswered", address));
    end
  endtask

  task automatic read_register(logic [5:0] address, output logic [31:0] data);
    @(posedge cclk);
    #0.1;
    reg_sel = 1;
    reg_write = 0;
    reg_addr = address;
    @(posedge cclk);
    #0.1;
    reg_sel = 0;
    @(posedge cclk);
    #0.1;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("read of %h unanswered", address));
    end
    data = reg_rdata;
  endtask

  // The pulse: 12 ns low from 0.5 ns after a tclk edge, so the next edge alone samples it low
  task automatic short_lane_reset();
    @(posedge tclk);
    #0.5;
    rst_lane_n = 0;
    reset_crossing = frame_crossing;
    reset_edge = cycle + 1;
    short_resets++;
    #12.0;
    rst_lane_n = 1;
  endtask

  task automatic wait_frame_start();
    do begin
      @(posedge tclk);
    end while (word_index != 1);
  endtask

  longint received_at_start [LANES];
  logic [31:0] status;

  initial begin
    // Power-up reset of both pins, 30 ns, then constants with r0 = lane + 1 and all lanes on
    #0.5;
    rst_core_n = 0;
    rst_lane_n = 0;
    #30.0;
    rst_core_n = 1;
    rst_lane_n = 1;
    repeat (8) @(posedge cclk);
    watching = 1;
    for (int l = 0; l < LANES; l++) begin
      write_register(6'(2 * l), 32'h0);
      write_register(6'(2 * l + 1), 32'(l + 1));
    end
    write_register(ADDR_LANE_ENABLE, 32'h1FF);
    repeat (8) @(posedge cclk);
    one_cycle_clears = '{default: 0};
    clears_on_stub = '{default: 0};
    longer_clears = '{default: 0};

    // Each trial: frames until the lanes lock and send stubs, then the pulse at word position t of a
    // frame (the edge that samples it low captures word t + 1)
    for (int t = 0; t < TRIALS; t++) begin
      wait_frame_start();
      received_at_start = received;
      repeat ((FRAMES_A_TRIAL - 1) * FRAME_WORDS + t) @(posedge tclk);
      read_register(ADDR_STATUS, status);
      if (status[8:0] !== 9'h1FF) begin
        fail($sformatf("trial %0d: lanes not locked before the pulse, STATUS %h", t, status));
      end
      short_lane_reset();
      for (int l = 0; l < LANES; l++) begin
        if (received[l] == received_at_start[l]) begin
          fail($sformatf("trial %0d: no stub out of lane %0d before the pulse", t, l));
        end
      end
    end
    repeat (4 * FRAME_WORDS) @(posedge tclk);

    $display("lane clear: %0d pulses of 12 ns on rst_lane_n in test mode, each over one tclk edge; the latest stub from before a pulse left %0d cclk edges after it (limit %0d)",
             short_resets, latest_before, LIMIT);
    for (int l = 0; l < LANES; l++) begin
      $display("  lane %0d: %0d one-cycle clears, %0d of them with a stub in the formatter's first stage, %0d longer; %0d stubs out, %0d late",
               l, one_cycle_clears[l], clears_on_stub[l], longer_clears[l], received[l], late[l]);
      if (one_cycle_clears[l] != short_resets || longer_clears[l] != 0) begin
        fail($sformatf("lane %0d: %0d one-cycle and %0d longer clears from %0d pulses", l, one_cycle_clears[l],
                       longer_clears[l], short_resets));
      end
      if (clears_on_stub[l] == 0) begin
        fail($sformatf("lane %0d: no one-cycle clear met a stub in the formatter's first stage", l));
      end
    end
    if (errors == 0) begin
      $display("LANE CLEAR PASS");
    end else begin
      $display("LANE CLEAR FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $display("LANE CLEAR FAIL: time-out");
    $finish;
  end

endmodule
