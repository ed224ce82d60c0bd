// The top in test mode with scan off: both clock roots must follow tclk, whatever cclk and hclk do
`timescale 1ns / 100fs

module test_clock_tb;
  import ssr_model_pkg::lane_stub_t;
  import ssr_model_pkg::header_word;
  import ssr_model_pkg::header_valid;
  import ssr_model_pkg::format_stub;
  import ssr_model_pkg::magnitude;
  import ssr_model_pkg::wrap;

  localparam int ALL_LANES = 72;
  localparam int CROSSINGS = 3564;
  localparam int CROSSING_CYCLES = 28;
  localparam int FRAME_WORDS = 28;
  localparam int FRAMES = 5;
  localparam int LOCK_FRAMES = 2;
  localparam int LATE_BY = 20;
  localparam int ACCESS_LIMIT = 100;
  localparam int BRIDGE_TIMEOUT = 64;

  // First word of a packet, in tclk cycles after the cycle that sampled bc0 high: ten crossings for the
  // alignment and the closing of crossing 1's bins, 13 cycles to sector 0's first word, then up to 6
  // cycles for the bc0 synchronizer and the output register.
  localparam int PACKET_AFTER_BC0 = 10 * CROSSING_CYCLES + 13;
  localparam int BC0_SPREAD = 6;
  localparam int SECTOR1_LAG = 4;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] REALIGN_ADDRESS = 16'h000C;
  localparam logic [15:0] TRUNC_ADDRESS = 16'h0010;
  localparam logic [15:0] LATE_ADDRESS = 16'h0020;
  localparam logic [15:0] EARLY_ADDRESS = 16'h0040;
  localparam logic [15:0] OVERFLOW_ADDRESS = 16'h0060;
  localparam logic [15:0] PORT0_ADDRESS = 16'h8000;
  localparam logic [15:0] LANE_ENABLE_OFFSET = 16'h0048;
  localparam logic [15:0] UNMAPPED_ADDRESS = 16'h4000;
  localparam logic [31:0] ID_VALUE = 32'h5352_0001;

  // Clocks
  string case_name;
  logic  tclk = 0;
  logic  cclk = 0;
  logic  hclk = 0;
  logic  lclk_full = 0;
  logic  lclk_half = 0;

  always #5.0 tclk = ~tclk;
  always #0.4455 lclk_full = ~lclk_full;
  always #0.891 lclk_half = ~lclk_half;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    case (case_name)
      "stopped_low": begin
        cclk = 0;
        hclk = 0;
      end
      "stopped_high": begin
        cclk = 1;
        hclk = 1;
      end
      "running": begin
        fork
          begin
            #0.23;
            forever #0.4455 cclk = ~cclk;
          end
          begin
            #1.37;
            forever #2.0 hclk = ~hclk;
          end
        join_none
      end
      default: begin
        $display("ERROR: +case=%s is none of stopped_low, stopped_high, running", case_name);
        $display("TEST CLOCK FAIL");
        $finish;
      end
    endcase
  end

  longint cycle = 0;

  always @(posedge tclk) begin
    cycle++;
  end

  // Top
  logic [7:0]  lane_pin [ALL_LANES];
  logic [63:0] sector_data [2];
  logic [4:0]  sector_slot [2];
  logic        sector_valid [2];
  logic        sector_last [2];
  logic        hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        hresetn = 0;
  logic        rst_core_n = 0;
  logic        rst_lane_n = 0;
  logic        bc0 = 0;
  logic [17:0] scan_out;

  initial begin
    for (int i = 0; i < ALL_LANES; i++) begin
      lane_pin[i] = 8'h00;
    end
  end

  dalkey_ssr dut (
    .lane0_data (lane_pin[0]),  .lane1_data (lane_pin[1]),  .lane2_data (lane_pin[2]),  .lane3_data (lane_pin[3]),
    .lane4_data (lane_pin[4]),  .lane5_data (lane_pin[5]),  .lane6_data (lane_pin[6]),  .lane7_data (lane_pin[7]),
    .lane8_data (lane_pin[8]),  .lane9_data (lane_pin[9]),  .lane10_data(lane_pin[10]), .lane11_data(lane_pin[11]),
    .lane12_data(lane_pin[12]), .lane13_data(lane_pin[13]), .lane14_data(lane_pin[14]), .lane15_data(lane_pin[15]),
    .lane16_data(lane_pin[16]), .lane17_data(lane_pin[17]), .lane18_data(lane_pin[18]), .lane19_data(lane_pin[19]),
    .lane20_data(lane_pin[20]), .lane21_data(lane_pin[21]), .lane22_data(lane_pin[22]), .lane23_data(lane_pin[23]),
    .lane24_data(lane_pin[24]), .lane25_data(lane_pin[25]), .lane26_data(lane_pin[26]), .lane27_data(lane_pin[27]),
    .lane28_data(lane_pin[28]), .lane29_data(lane_pin[29]), .lane30_data(lane_pin[30]), .lane31_data(lane_pin[31]),
    .lane32_data(lane_pin[32]), .lane33_data(lane_pin[33]), .lane34_data(lane_pin[34]), .lane35_data(lane_pin[35]),
    .lane36_data(lane_pin[36]), .lane37_data(lane_pin[37]), .lane38_data(lane_pin[38]), .lane39_data(lane_pin[39]),
    .lane40_data(lane_pin[40]), .lane41_data(lane_pin[41]), .lane42_data(lane_pin[42]), .lane43_data(lane_pin[43]),
    .lane44_data(lane_pin[44]), .lane45_data(lane_pin[45]), .lane46_data(lane_pin[46]), .lane47_data(lane_pin[47]),
    .lane48_data(lane_pin[48]), .lane49_data(lane_pin[49]), .lane50_data(lane_pin[50]), .lane51_data(lane_pin[51]),
    .lane52_data(lane_pin[52]), .lane53_data(lane_pin[53]), .lane54_data(lane_pin[54]), .lane55_data(lane_pin[55]),
    .lane56_data(lane_pin[56]), .lane57_data(lane_pin[57]), .lane58_data(lane_pin[58]), .lane59_data(lane_pin[59]),
    .lane60_data(lane_pin[60]), .lane61_data(lane_pin[61]), .lane62_data(lane_pin[62]), .lane63_data(lane_pin[63]),
    .lane64_data(lane_pin[64]), .lane65_data(lane_pin[65]), .lane66_data(lane_pin[66]), .lane67_data(lane_pin[67]),
    .lane68_data(lane_pin[68]), .lane69_data(lane_pin[69]), .lane70_data(lane_pin[70]), .lane71_data(lane_pin[71]),
    .lclk_full_0(lclk_full), .lclk_half_0(lclk_half),
    .lclk_full_1(lclk_full), .lclk_half_1(lclk_half),
    .lclk_full_2(lclk_full), .lclk_half_2(lclk_half),
    .lclk_full_3(lclk_full), .lclk_half_3(lclk_half),
    .lclk_full_4(lclk_full), .lclk_half_4(lclk_half),
    .lclk_full_5(lclk_full), .lclk_half_5(lclk_half),
    .lclk_full_6(lclk_full), .lclk_half_6(lclk_half),
    .lclk_full_7(lclk_full), .lclk_half_7(lclk_half),
    .sector0_data (sector_data[0]),
    .sector0_slot (sector_slot[0]),
    .sector0_valid(sector_valid[0]),
    .sector0_last (sector_last[0]),
    .sector1_data (sector_data[1]),
    .sector1_slot (sector_slot[1]),
    .sector1_valid(sector_valid[1]),
    .sector1_last (sector_last[1]),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hresetn   (hresetn),
    .cclk      (cclk),
    .hclk      (hclk),
    .tclk      (tclk),
    .rst_core_n(rst_core_n),
    .rst_lane_n(rst_lane_n),
    .bc0       (bc0),
    .test_mode (1'b1),
    .scan_en   (1'b0),
    .scan_in   (18'd0),
    .scan_out  (scan_out)
  );

  // Verdict
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns, tclk cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("TEST CLOCK PASS");
    end else begin
      $display("TEST CLOCK FAIL");
    end
    $finish;
  endtask

  // Every step needs the ones before it, so the run stops at the first step with an error
  task automatic end_step(string name);
    if (errors > 0) begin
      $display("test clock: %s failed", name);
      finish_run();
    end
    $display("test clock: %s passed at %0.1f ns", name, $realtime);
  endtask

  initial begin
    #40_000;
    fail("time-out after 40 us, the run did not finish");
    finish_run();
  end

  // AHB master, on tclk. The address phase and the data are driven at a falling edge.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error,
                          output bit ended, output int waits);
    @(negedge tclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge tclk);
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = write ? data : 32'h0;
    read_data = '0;
    error = 0;
    ended = 0;
    waits = 0;
    while (!ended && waits < ACCESS_LIMIT) begin
      if (hresp === 1'b1) begin
        if (hreadyout !== 1'b0) begin
          fail($sformatf("hclk logic: ERROR response to %04h without its first cycle (hreadyout %b)",
                         address, hreadyout));
        end
        @(negedge tclk);
        if (hresp !== 1'b1 || hreadyout !== 1'b1) begin
          fail($sformatf("hclk logic: ERROR response to %04h is not two cycles (hresp %b, hreadyout %b)",
                         address, hresp, hreadyout));
        end
        error = 1;
        ended = 1;
      end else if (hreadyout === 1'b1 && hresp === 1'b0) begin
        read_data = hrdata;
        ended = 1;
      end else begin
        @(negedge tclk);
        waits++;
      end
    end
  endtask

  // An access that the AHB slave must refuse on its own, ERROR in the first data-phase cycle
  task automatic expect_refused(logic [15:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    bit ended;
    int waits;
    transfer(0, address, 32'h0, size, data, error, ended, waits);
    if (!ended) begin
      fail($sformatf("hclk logic: %s never ended (%0d tclk cycles, hreadyout %b, hresp %b)", what, waits,
                     hreadyout, hresp));
    end else if (!error) begin
      fail($sformatf("hclk logic: %s ended with OKAY, expected ERROR", what));
    end else if (waits != 0) begin
      fail($sformatf("hclk logic: %s ended with ERROR after %0d wait cycles, expected it at once", what, waits));
    end
  endtask

  // A register access goes through the bridge into cclk. A bridge time-out means no answer from cclk.
  function automatic string access_side(bit ended, bit error, int waits);
    return ended && error && waits >= BRIDGE_TIMEOUT ? "cclk logic" : "hclk logic";
  endfunction

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit ended;
    int waits;
    transfer(1, address, data, 3'b010, unused, error, ended, waits);
    if (!ended || error) begin
      fail($sformatf("%s: write of %08h to %04h %s after %0d tclk cycles", access_side(ended, error, waits), data,
                     address, ended ? "ended with ERROR" : "never ended", waits));
    end
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit ended;
    int waits;
    transfer(0, address, 32'h0, 3'b010, data, error, ended, waits);
    if (!ended || error) begin
      fail($sformatf("%s: read of %04h %s after %0d tclk cycles", access_side(ended, error, waits), address,
                     ended ? "ended with ERROR" : "never ended", waits));
    end
  endtask

  task automatic expect_register(string side, logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                                 string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %s (%04h) reads %08h, expected %08h under mask %08h", side, what, address, data,
                     expected, mask));
    end
  endtask

  // Sector streams, sampled at the falling edge of tclk. The first packet after the alignment at crossing 0
  // is that of crossing 1, and from then on every crossing has one packet a sector, 28 cycles apart.
  bit          watch_streams = 0;
  bit          bc0_sent = 0;
  logic [31:0] expected [2][CROSSINGS][6];
  int          words [2];
  logic [4:0]  slot [2];
  logic [31:0] stubs [2][48];
  longint      start [2];
  longint      first_start [2] = '{-1, -1};
  int          next_crossing [2] = '{1, 1};
  int          packets [2];
  int          packets_with_stubs [2];

  initial begin
    for (int s = 0; s < 2; s++) begin
      for (int x = 0; x < CROSSINGS; x++) begin
        expected[s][x] = '{default: 32'h0};
      end
    end
  end

  function automatic void check_packet(int s);
    int x;
    bit has_stubs;
    x = next_crossing[s];
    if (int'(slot[s]) != x % 18) begin
      fail($sformatf("cclk logic: sector %0d packet with slot %0d, expected %0d for crossing %0d", s, slot[s],
                     x % 18, x));
    end
    has_stubs = 0;
    for (int k = 0; k < 48; k++) begin
      logic [31:0] want;
      want = k < 6 ? expected[s][x][k] : 32'h0;
      if (stubs[s][k] !== want) begin
        fail($sformatf("cclk logic: sector %0d packet of crossing %0d, stub %0d (port %0d) is %08h, expected %08h",
                       s, x, k, k / 6, stubs[s][k], want));
      end
      has_stubs |= stubs[s][k] !== 32'h0;
    end
    packets[s]++;
    packets_with_stubs[s] += has_stubs;
    next_crossing[s] = (x + 1) % CROSSINGS;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_stream
    always @(negedge tclk) begin
      if (!watch_streams) begin
        // reset and hclk steps
      end else if ($isunknown({sector_valid[s], sector_last[s], sector_slot[s], sector_data[s]})) begin
        fail($sformatf("cclk logic: sector %0d outputs are unknown (valid %b, last %b)", s, sector_valid[s],
                       sector_last[s]));
      end else if (sector_valid[s] && !bc0_sent) begin
        fail($sformatf("cclk logic: sector%0d_valid is 1 before bc0", s));
      end else if (sector_valid[s]) begin
        if (words[s] == 0) begin
          if (first_start[s] < 0) begin
            first_start[s] = cycle;
          end else if (cycle - start[s] != CROSSING_CYCLES) begin
            fail($sformatf("cclk logic: sector %0d packet starts %0d tclk cycles after the one before, expected %0d",
                           s, cycle - start[s], CROSSING_CYCLES));
          end
          start[s] = cycle;
          slot[s] = sector_slot[s];
        end else if (sector_slot[s] != slot[s]) begin
          fail($sformatf("cclk logic: sector%0d_slot changes from %0d to %0d in word %0d", s, slot[s],
                         sector_slot[s], words[s] + 1));
        end
        if (sector_last[s] != (words[s] == 23)) begin
          fail($sformatf("cclk logic: sector%0d_last is %b on word %0d", s, sector_last[s], words[s] + 1));
        end
        if (words[s] < 24) begin
          stubs[s][2 * words[s]] = sector_data[s][63:32];
          stubs[s][2 * words[s] + 1] = sector_data[s][31:0];
        end
        words[s]++;
        if (words[s] == 24) begin
          check_packet(s);
          words[s] = 0;
        end
      end else begin
        if (words[s] != 0) begin
          fail($sformatf("cclk logic: sector %0d packet stops after %0d words", s, words[s]));
          words[s] = 0;
        end
        if (sector_last[s] || sector_slot[s] != 0 || sector_data[s] != 0) begin
          fail($sformatf("cclk logic: sector %0d idle with last %b, slot %0d, data %h", s, sector_last[s],
                         sector_slot[s], sector_data[s]));
        end
      end
    end
  end

  // Lane frames on lanes 0 to 2 of port 0 (top lanes 0 to 2), byte-aligned, full rate. Lanes 0 and 2
  // carry their frame's crossing, with stubs for sector 0 and sector 1. Lane 1 is LATE_BY crossings
  // behind, so that its stubs are counted as late.
  localparam int SENDING_LANES = 3;
  localparam int STUB_COUNT [SENDING_LANES] = '{3, 2, 3};
  localparam logic [3:0] BENDS [SENDING_LANES][3] = '{'{4'hD, 4'h1, 4'h3}, '{4'h2, 4'h6, 4'h0},
                                                      '{4'h7, 4'h8, 4'h0}};
  localparam logic [31:0] CONST0 [SENDING_LANES] = '{{8'd0, 8'h40, 4'd0, 12'h100}, {8'd0, 8'h20, 4'd0, 12'h400},
                                                     {8'd0, 8'h30, 4'd0, 12'h900}};
  localparam logic [31:0] CONST1 [SENDING_LANES] = '{{16'd0, 8'h20, 1'b0, 7'd1}, {16'd0, 8'h00, 1'b0, 7'd2},
                                                     {16'd0, 8'h40, 1'b0, 7'd3}};
  localparam logic [11:0] BOUNDARY = 12'h800;

  function automatic lane_stub_t make_stub(int lane, int frame, int k);
    lane_stub_t s;
    s.chip = 3'((frame + k) % 8);
    s.strip = 8'(17 * frame + 40 * k + 5 * lane);
    s.bend = BENDS[lane][k];
    s.z = 4'(k + 2 * lane + 1);
    s.spare = '0;
    return s;
  endfunction

  function automatic void build_frame(int lane, int frame, int crossing, output logic [7:0] bytes [FRAME_WORDS]);
    logic [31:0] header;
    header = header_word(crossing, STUB_COUNT[lane], lane % 2);
    bytes = '{default: 8'h00};
    bytes[0] = header[31:24];
    bytes[1] = header[23:16];
    bytes[2] = header[15:8];
    bytes[3] = header[7:0];
    for (int k = 0; k < STUB_COUNT[lane]; k++) begin
      logic [23:0] raw;
      raw = make_stub(lane, frame, k);
      bytes[4 + 3 * k] = raw[23:16];
      bytes[5 + 3 * k] = raw[15:8];
      bytes[6 + 3 * k] = raw[7:0];
    end
  endfunction

  // A valid header at any other bit position could capture a hunting lane
  function automatic bit false_header(logic [7:0] bytes [FRAME_WORDS]);
    for (int position = 1; position + 32 <= FRAME_WORDS * 8; position++) begin
      logic [31:0] window;
      for (int b = 0; b < 32; b++) begin
        window[31 - b] = bytes[(position + b) / 8][7 - (position + b) % 8];
      end
      if (header_valid(window, 0)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The expected six slots of port 0 for a crossing: the lane's stubs by |bend|, ties in arrival order
  function automatic void expect_stubs(int lane, int frame, int crossing);
    logic [32:0] formatted [3];
    int order [3];
    int sector;
    for (int k = 0; k < STUB_COUNT[lane]; k++) begin
      formatted[k] = format_stub(make_stub(lane, frame, k), CONST0[lane], CONST1[lane], BOUNDARY);
      order[k] = k;
    end
    for (int i = 1; i < STUB_COUNT[lane]; i++) begin
      for (int j = i; j > 0 && magnitude(BENDS[lane][order[j]]) < magnitude(BENDS[lane][order[j - 1]]); j--) begin
        int swap;
        swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end
    end
    sector = formatted[0][32];
    for (int k = 0; k < STUB_COUNT[lane]; k++) begin
      if (formatted[order[k]][32] != sector) begin
        fail($sformatf("bench: lane %0d frame %0d has stubs for both sectors", lane, frame));
      end
      expected[sector][crossing][k] = formatted[order[k]][31:0];
    end
  endfunction

  task automatic send_frames(int first_crossing);
    logic [7:0] bytes [SENDING_LANES][FRAME_WORDS];
    for (int f = 0; f < FRAMES; f++) begin
      for (int l = 0; l < SENDING_LANES; l++) begin
        int x;
        x = wrap(first_crossing + f - (l == 1 ? LATE_BY : 0), CROSSINGS);
        build_frame(l, f, x, bytes[l]);
        if (false_header(bytes[l])) begin
          fail($sformatf("bench: frame %0d of lane %0d holds a second valid header", f, l));
        end
        if (f >= LOCK_FRAMES && l != 1) begin
          expect_stubs(l, f, x);
        end
      end
      for (int w = 0; w < FRAME_WORDS; w++) begin
        @(negedge tclk);
        for (int l = 0; l < SENDING_LANES; l++) begin
          lane_pin[l] = bytes[l][w];
        end
      end
    end
    @(negedge tclk);
    for (int l = 0; l < SENDING_LANES; l++) begin
      lane_pin[l] = 8'h00;
    end
  endtask

  // Main
  longint bc0_cycle;
  longint crossing_zero;
  int     first_crossing;
  logic [31:0] data;

  initial begin
    #0.5;
    wait (case_name != "");

    // Resets low for six tclk cycles (60 ns), above the interface's minimum of 16 ns for rst_core_n and
    // 12 ns for rst_lane_n.
    repeat (6) @(negedge tclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0) begin
      fail($sformatf("hclk logic: with hresetn low, hreadyout %b, hresp %b, hrdata %h, expected 1, 0 and 0",
                     hreadyout, hresp, hrdata));
    end
    end_step("AHB slave in reset");
    for (int s = 0; s < 2; s++) begin
      if ({sector_valid[s], sector_last[s], sector_slot[s], sector_data[s]} !== '0) begin
        fail($sformatf("cclk logic: with rst_core_n low, sector %0d outputs valid %b, last %b, slot %h, data %h, expected 0",
                       s, sector_valid[s], sector_last[s], sector_slot[s], sector_data[s]));
      end
    end
    end_step("sector streams in reset");
    hresetn = 1;
    rst_lane_n = 1;
    rst_core_n = 1;

    // hclk side: accesses that the AHB slave refuses on its own
    repeat (2) @(negedge tclk);
    expect_refused(UNMAPPED_ADDRESS, 3'b010, "read of 4000, outside both ranges,");
    expect_refused(ID_ADDRESS, 3'b000, "byte read of ID");
    end_step("AHB errors at once");

    // cclk side: the first bc0 aligns the counter, and every crossing from 1 on has a packet of null stubs
    watch_streams = 1;
    @(negedge tclk);
    bc0 = 1;
    bc0_sent = 1;
    bc0_cycle = cycle + 1;
    repeat (3) @(negedge tclk);
    bc0 = 0;
    while (first_start[1] < 0 && cycle < bc0_cycle + PACKET_AFTER_BC0 + 4 * CROSSING_CYCLES) begin
      @(negedge tclk);
    end
    for (int s = 0; s < 2; s++) begin
      longint earliest;
      earliest = bc0_cycle + PACKET_AFTER_BC0 + s * SECTOR1_LAG;
      if (first_start[s] < 0) begin
        fail($sformatf("cclk logic: no packet on sector %0d within %0d tclk cycles of bc0", s, cycle - bc0_cycle));
      end else if (first_start[s] < earliest || first_start[s] > earliest + BC0_SPREAD) begin
        fail($sformatf("cclk logic: sector %0d packet of crossing 1 starts %0d tclk cycles after bc0, expected %0d to %0d",
                       s, first_start[s] - bc0_cycle, earliest - bc0_cycle, earliest + BC0_SPREAD - bc0_cycle));
      end
    end
    if (first_start[0] >= 0 && first_start[1] >= 0 && first_start[1] - first_start[0] != SECTOR1_LAG) begin
      fail($sformatf("cclk logic: sector 1 packet starts %0d tclk cycles after sector 0's, expected %0d",
                     first_start[1] - first_start[0], SECTOR1_LAG));
    end
    end_step("empty packets after bc0");

    // Registers through the bridge: write and read back, then STATUS
    crossing_zero = first_start[0] - (10 * CROSSING_CYCLES + 13);
    expect_register("hclk logic", ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int l = 0; l < SENDING_LANES; l++) begin
      register_write(PORT0_ADDRESS + 16'(8 * l), CONST0[l]);
      register_write(PORT0_ADDRESS + 16'(8 * l + 4), CONST1[l]);
    end
    for (int l = 0; l < SENDING_LANES; l++) begin
      expect_register("hclk logic", PORT0_ADDRESS + 16'(8 * l), CONST0[l], 32'h00FF_0FFF,
                      $sformatf("LANE_CONST0 of port 0 lane %0d", l));
      expect_register("hclk logic", PORT0_ADDRESS + 16'(8 * l + 4), CONST1[l], 32'h0000_FF7F,
                      $sformatf("LANE_CONST1 of port 0 lane %0d", l));
    end
    end_step("register writes read back");
    register_read(STATUS_ADDRESS, data);
    begin
      int now_crossing;
      int field;
      now_crossing = int'((cycle - crossing_zero) / CROSSING_CYCLES);
      field = int'(data[27:16]);
      if (data[0] !== 1'b1) begin
        fail($sformatf("cclk logic: STATUS %08h, not aligned after bc0", data));
      end else if (field < now_crossing - 1 || field > now_crossing) begin
        fail($sformatf("cclk logic: STATUS shows crossing %0d, expected %0d or %0d at 28 tclk cycles a crossing",
                       field, now_crossing - 1, now_crossing));
      end
    end
    end_step("STATUS after bc0");

    // cclk side: stubs from the lanes into the bins and out on the sector streams
    register_write(PORT0_ADDRESS + LANE_ENABLE_OFFSET, 32'h0000_0007);
    expect_register("hclk logic", PORT0_ADDRESS + LANE_ENABLE_OFFSET, 32'h0000_0007, 32'h0000_01FF,
                    "LANE_ENABLE of port 0");
    repeat (CROSSING_CYCLES) @(negedge tclk);
    while ((cycle - crossing_zero) % CROSSING_CYCLES != 6) begin
      @(negedge tclk);
    end
    first_crossing = int'((cycle - crossing_zero) / CROSSING_CYCLES) % CROSSINGS;
    send_frames(first_crossing);
    while (next_crossing[1] <= first_crossing + FRAMES - 1
           && cycle < crossing_zero + longint'(first_crossing + FRAMES + 11) * CROSSING_CYCLES) begin
      @(negedge tclk);
    end
    if (next_crossing[1] <= first_crossing + FRAMES - 1) begin
      fail($sformatf("cclk logic: sector 1 packet of crossing %0d missing %0d tclk cycles after its frame",
                     next_crossing[1], 11 * CROSSING_CYCLES));
    end
    for (int s = 0; s < 2; s++) begin
      if (packets_with_stubs[s] != FRAMES - LOCK_FRAMES) begin
        fail($sformatf("cclk logic: %0d packets on sector %0d carried stubs, expected %0d", packets_with_stubs[s], s,
                       FRAMES - LOCK_FRAMES));
      end
    end
    end_step("stubs through port 0");

    // cclk side: the counters
    expect_register("cclk logic", LATE_ADDRESS, 32'((FRAMES - LOCK_FRAMES) * STUB_COUNT[1]), 32'h0000_FFFF,
                    "LATE_COUNT of port 0");
    expect_register("cclk logic", EARLY_ADDRESS, 32'h0, 32'h0000_FFFF, "EARLY_COUNT of port 0");
    expect_register("cclk logic", OVERFLOW_ADDRESS, 32'h0, 32'h0000_FFFF, "OVERFLOW_COUNT of port 0");
    expect_register("cclk logic", TRUNC_ADDRESS, 32'h0, 32'h0000_FFFF, "TRUNC_COUNT of sector 0");
    expect_register("cclk logic", REALIGN_ADDRESS, 32'h0, 32'h0000_FFFF, "REALIGN_COUNT");
    end_step("counters");

    $display("test clock: case %s, first packet %0d tclk cycles after bc0, %0d and %0d packets on sectors 0 and 1, %0d and %0d of them with stubs, %0d tclk cycles in all",
             case_name, first_start[0] - bc0_cycle, packets[0], packets[1], packets_with_stubs[0], packets_with_stubs[1],
             cycle);
    finish_run();
  end

endmodule
