// Lane aligner. The last five words form a 40-bit window, and the frame
// header is checked at all eight bit offsets of it in every cycle. A lane
// that is not locked takes the lowest valid offset as its one candidate and
// checks that offset again one frame later; the third valid header in a row
// whose crossing number counts up by one locks the lane. A locked lane checks
// its header once a frame, unlocks after four bad frames in a row and sends
// the stubs of every good frame, one every three words.
module ssr_lane_aligner (
  input  logic        clk,
  input  logic        clear,
  input  logic        rate_half,
  input  logic [7:0]  word,
  input  logic        scan_en,
  output logic        stub_valid,
  output logic [18:0] stub,
  output logic [11:0] crossing,
  output logic        locked
);

  localparam logic [11:0] CROSSINGS = 12'd3564;

  // Check bit i is the XOR of header bits 7 + k for every k with k mod 7 = i
  function automatic logic header_is_valid(
    input logic [31:0] header,
    input logic        half_rate
  );
    logic [6:0] check;
    logic       sync_ok;
    logic       check_ok;
    logic       crossing_ok;
    logic       count_ok;
    check = '0;
    for (int k = 0; k < 17; k++) begin
      check[k % 7] = check[k % 7] ^ header[7 + k];
    end
    sync_ok = header[31:24] == 8'hBC;
    check_ok = check == header[6:0];
    crossing_ok = header[23:12] < CROSSINGS;
    count_ok = half_rate ? (header[11:8] <= 4'd3) : (header[11:8] <= 4'd8);
    return sync_ok & check_ok & crossing_ok & count_ok;
  endfunction

  // Word window
  logic [39:0] window;
  logic [39:0] history;

  assign window = {history[31:0], word};

  always_ff @(posedge clk) begin
    history <= window;
  end

  // Header check at every offset
  logic [7:0] header_valid;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      header_valid[o] <= header_is_valid(window[39 - o -: 32], rate_half);
    end
  end

  // From here on the logic works on history, which is the window that
  // header_valid was computed from.
  logic        following;
  logic        second_header;
  logic [1:0]  bad_frames;
  logic [2:0]  offset;
  logic [4:0]  phase;
  logic [4:0]  last_phase;
  logic [11:0] crossing_last;
  logic [11:0] crossing_next;
  logic [3:0]  stubs_left;
  logic [1:0]  stub_wait;
  logic [23:0] slice;

  // Header bits 31:8 or stub bits 23:0 at the lane's offset
  assign slice = history[39 - 32'(offset) -: 24];
  assign last_phase = rate_half ? 5'd13 : 5'd27;

  // Header judgement. A failed check hunts in the same word, so a valid
  // header with an unexpected crossing number starts a new candidate at once.
  logic at_header;
  logic frame_good;
  logic hunting;
  logic start;
  logic stub_emit;

  assign at_header = (following | locked) & (phase == 5'd0);
  assign frame_good = header_valid[offset] & (slice[15:4] == crossing_next);
  assign hunting = ~(following | locked) | (at_header & ~frame_good & (following | (bad_frames == 2'd3)));
  assign start = hunting & (|header_valid);
  assign stub_emit = (stubs_left != 4'd0) & (stub_wait == 2'd0);

  // New candidate, the lowest valid offset
  logic [7:0]  first_valid;
  logic [2:0]  first_offset;
  logic [11:0] first_crossing;

  assign first_valid = header_valid & (~header_valid + 8'd1);

  always_comb begin
    first_offset = '0;
    first_crossing = '0;
    for (int o = 0; o < 8; o++) begin
      if (first_valid[o]) begin
        first_offset = first_offset | 3'(o);
        first_crossing = first_crossing | history[31 - o -: 12];
      end
    end
  end

  // Offset and crossing numbers change only at a new candidate or a header,
  // so they sit behind a clock gate. The expected crossing follows the last
  // one a cycle later, as a free-running register would, and is clocked only
  // in that cycle.
  logic frame_enable;
  logic frame_clock;
  logic frame_moved;
  logic next_clock;

  assign frame_enable = ~clear & (start | at_header);

  ssr_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gclk        (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (start) begin
      offset <= first_offset;
      crossing_last <= first_crossing;
    end else begin
      crossing_last <= crossing_next;
    end
  end

  always_ff @(posedge clk) begin
    frame_moved <= frame_enable;
  end

  ssr_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (frame_moved),
    .test_enable (scan_en),
    .gclk        (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (crossing_last == CROSSINGS - 12'd1) begin
      crossing_next <= '0;
    end else begin
      crossing_next <= crossing_last + 12'd1;
    end
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (clear) begin
      following <= 1'b0;
      locked <= 1'b0;
      stubs_left <= '0;
    end else if (start) begin
      following <= 1'b1;
      locked <= 1'b0;
      second_header <= 1'b0;
      phase <= 5'd1;
      stubs_left <= '0;
    end else begin
      if (phase == last_phase) begin
        phase <= 5'd0;
      end else begin
        phase <= phase + 5'd1;
      end

      if (at_header) begin
        stub_wait <= 2'd3;

        if (following) begin
          if (!frame_good) begin
            following <= 1'b0;
          end else if (second_header) begin
            following <= 1'b0;
            locked <= 1'b1;
            bad_frames <= '0;
            stubs_left <= slice[3:0];
          end else begin
            second_header <= 1'b1;
          end
        end

        if (locked) begin
          if (frame_good) begin
            bad_frames <= '0;
            stubs_left <= slice[3:0];
          end else begin
            bad_frames <= bad_frames + 2'd1;
            stubs_left <= '0;
            if (bad_frames == 2'd3) begin
              locked <= 1'b0;
            end
          end
        end
      end else if (stub_emit) begin
        stubs_left <= stubs_left - 4'd1;
        stub_wait <= 2'd2;
      end else if (stub_wait != 2'd0) begin
        stub_wait <= stub_wait - 2'd1;
      end
    end
  end

  // Stub output
  logic stub_clock;

  ssr_clock_gate u_gate_stub (
    .clk         (clk),
    .enable      (stub_emit),
    .test_enable (scan_en),
    .gclk        (stub_clock)
  );

  always_ff @(posedge clk) begin
    stub_valid <= stub_emit & ~clear;
  end

  always_ff @(posedge stub_clock) begin
    stub <= slice[23:5];
    crossing <= crossing_last;
  end

endmodule
