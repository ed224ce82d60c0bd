// One port's bin writer beside an ungated copy of itself (release 1.1's fill counts on cclk), both fed
// the same inputs. From the first reset on, every fill count and every output must agree in every cycle,
// and the count gate must pass an edge exactly in the cycles whose enable, or scan_en, stood high.
// Directed parts: unknown inputs before the first reset, a stub in the first cycle after each reset,
// back-to-back stubs of one bin, a store in the cycle of a clear of its own bin pair, of another pair, of
// a flush and of a reset, clears and flushes with no stub in the judge stage, and scan_en held high and
// dropped for single capture cycles under traffic; then random traffic.
`timescale 1ns / 100fs

module count_gate_tb;

  logic        clk = 0;
  logic        rst = 1'bx;
  logic        scan_en = 0;
  logic        stub_valid = 1'bx;
  logic [44:0] stub_word = 'x;
  logic [11:0] crossing = 12'd200;
  logic        crossing_step = 0;
  logic        stub_enable = 1;
  logic        flush = 1'bx;
  logic        bin_clear = 1'bx;
  logic [3:0]  bin_index = 'x;

  always #0.4455 clk = ~clk;

  // Outputs of the gated writer and of its ungated copy
  typedef struct packed {
    logic [1:0][3:0] closed_count;
    logic            ram_write_enable;
    logic [6:0]      ram_write_address;
    logic [31:0]     ram_write_data;
    logic [1:0]      ram_write_half;
    logic [15:0]     late_count;
    logic [15:0]     early_count;
    logic [15:0]     overflow_count;
  } outputs_t;

  outputs_t   gated;
  outputs_t   ungated;
  logic [3:0] gated_closed [2];
  logic [3:0] ungated_closed [2];

  assign gated.closed_count = {gated_closed[1], gated_closed[0]};
  assign ungated.closed_count = {ungated_closed[1], ungated_closed[0]};

  ssr_bin_writer u_gated (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid),
    .stub_word         (stub_word),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear),
    .bin_index         (bin_index),
    .closed_count      (gated_closed),
    .ram_write_enable  (gated.ram_write_enable),
    .ram_write_address (gated.ram_write_address),
    .ram_write_data    (gated.ram_write_data),
    .ram_write_half    (gated.ram_write_half),
    .late_count        (gated.late_count),
    .early_count       (gated.early_count),
    .overflow_count    (gated.overflow_count)
  );

  ssr_bin_writer_ungated u_ungated (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid),
    .stub_word         (stub_word),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear),
    .bin_index         (bin_index),
    .closed_count      (ungated_closed),
    .ram_write_enable  (ungated.ram_write_enable),
    .ram_write_address (ungated.ram_write_address),
    .ram_write_data    (ungated.ram_write_data),
    .ram_write_half    (ungated.ram_write_half),
    .late_count        (ungated.late_count),
    .early_count       (ungated.early_count),
    .overflow_count    (ungated.overflow_count)
  );

  // Comparison from the first reset edge on
  bit reset_seen = 0;
  int mismatches = 0;

  // Each kind of mismatch is shown up to five times
  int shown [string];

  task automatic mismatch(string kind, string text);
    mismatches++;
    if (!shown.exists(kind)) begin
      shown[kind] = 0;
    end
    if (shown[kind] < 5) begin
      shown[kind]++;
      $error("[%0.3f ns] %s: %s", $realtime, kind, text);
    end
  endtask

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1;
    end
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      for (int entry = 0; entry < 32; entry++) begin
        if (u_gated.fill_count[entry] !== u_ungated.fill_count[entry]) begin
          mismatch("fill count", $sformatf("entry %0d: %h, ungated %h", entry, u_gated.fill_count[entry],
                             u_ungated.fill_count[entry]));
        end
      end
      if (gated !== ungated) begin
        mismatch("outputs", $sformatf("%h, ungated %h", gated, ungated));
      end
    end
  end

  // Gate edges against the enable that stood before each clock edge
  logic expected_edge = 0;
  bit   edge_seen = 0;
  int   gate_edges = 0;
  int   open_cycles = 0;
  int   missed_edges = 0;
  int   extra_edges = 0;
  int   unknown_clocks = 0;

  always @(posedge clk) begin
    expected_edge <= u_gated.judge_valid | bin_clear | u_gated.local_flush | rst | scan_en;
    if (reset_seen && (u_gated.judge_valid | bin_clear | u_gated.local_flush | rst | scan_en) === 1'b1) begin
      open_cycles++;
    end
  end

  always @(posedge u_gated.count_clock) begin
    edge_seen = 1;
    if (reset_seen) begin
      gate_edges++;
    end
  end

  always @(u_gated.count_clock) begin
    if (reset_seen && $isunknown(u_gated.count_clock)) begin
      unknown_clocks++;
      mismatch("count clock", "unknown after the first reset");
    end
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      if (expected_edge === 1'b1 && !edge_seen) begin
        missed_edges++;
        mismatch("count clock", "missed an edge");
      end else if (expected_edge === 1'b0 && edge_seen) begin
        extra_edges++;
        mismatch("count clock", "passed an edge with its enable low");
      end
    end
    edge_seen = 0;
  end

  // Cases met, from the ungated copy's values before each edge
  int  stores = 0;
  int  back_to_back = 0;
  int  store_clear_same = 0;
  int  store_clear_other = 0;
  int  store_flush = 0;
  int  store_reset = 0;
  int  clear_alone = 0;
  int  flush_alone = 0;
  int  scan_stores = 0;
  int  capture_cycles = 0;
  int  first_stubs = 0;
  logic [4:0] last_store_bin = '0;
  bit  store_before = 0;
  bit  scan_before = 0;

  always @(posedge clk) begin
    if (reset_seen) begin
      if (u_ungated.store === 1'b1) begin
        stores++;
        back_to_back += store_before && last_store_bin == u_ungated.judge_bin;
        store_clear_same += bin_clear === 1'b1 && bin_index == u_ungated.judge_bin[4:1];
        store_clear_other += bin_clear === 1'b1 && bin_index != u_ungated.judge_bin[4:1];
        store_flush += u_ungated.local_flush === 1'b1;
        store_reset += rst === 1'b1;
        scan_stores += scan_en === 1'b1;
        last_store_bin <= u_ungated.judge_bin;
      end
      if (u_ungated.judge_valid === 1'b0 && rst === 1'b0 && u_ungated.local_flush === 1'b0 && bin_clear === 1'b1
          && (u_ungated.fill_count[{bin_index, 1'b0}] != 0 || u_ungated.fill_count[{bin_index, 1'b1}] != 0)) begin
        clear_alone++;
      end
      if (u_ungated.judge_valid === 1'b0 && rst === 1'b0 && u_ungated.local_flush === 1'b1) begin
        flush_alone++;
      end
      capture_cycles += scan_before && scan_en === 1'b0;
    end
    store_before <= u_ungated.store === 1'b1;
    scan_before <= scan_en === 1'b1;
  end

  // Stimulus, applied at falling edges
  function automatic logic [44:0] stub(int sector, int age, logic [31:0] data);
    logic [11:0] stub_crossing;
    stub_crossing = crossing - 12'(age);
    return {1'(sector), stub_crossing, data};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic idle();
    stub_valid = 0;
    stub_word = '0;
    bin_clear = 0;
    flush = 0;
  endtask

  // A stub in the cycle after a reset of the given length must be counted in its bin
  task automatic reset_then_stub(int length, int sector);
    logic [4:0] entry;
    @(negedge clk);
    rst = 1;
    stub_valid = 1;
    stub_word = stub(sector, 0, $urandom());
    cycles(length);
    rst = 0;
    stub_word = stub(sector, 0, $urandom());
    entry = {crossing[3:0], 1'(sector)};
    @(negedge clk);
    idle();
    cycles(3);
    if (u_gated.fill_count[entry] !== 4'd1) begin
      mismatch("first stub", $sformatf("after a reset of %0d cycles: fill count %0d is %h", length, entry,
                         u_gated.fill_count[entry]));
    end
    first_stubs++;
  endtask

  // Stubs of one bin in a row, with an event driven in each cycle that judges one of them
  typedef enum {NONE, CLEAR_SAME, CLEAR_OTHER, FLUSH, RESET} event_t;

  task automatic stubs_with_event(int count, event_t kind, int at);
    int judged = 0;
    for (int n = 0; n < count + 3; n++) begin
      stub_valid = n < count;
      stub_word = stub(n % 2, 0, $urandom());
      // The judge stage of the next cycle holds what the arrival stage holds now; a flush is registered once
      bin_clear = 0;
      flush = 0;
      rst = 0;
      if (u_ungated.judge_valid === 1'b1) begin
        judged++;
        if (judged == at) begin
          bin_clear = kind inside {CLEAR_SAME, CLEAR_OTHER};
          bin_index = kind == CLEAR_SAME ? u_ungated.judge_bin[4:1] : u_ungated.judge_bin[4:1] + 4'd1;
          rst = kind == RESET;
        end
      end
      if (kind == FLUSH && u_ungated.arrival_valid === 1'b1 && judged + 1 == at) begin
        flush = 1;
      end
      @(negedge clk);
    end
    idle();
    rst = 0;
    cycles(2);
  endtask

  initial begin
    int seed;
    // The simulator's own seed unless one is given here
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Unknown inputs and an unknown enable before the first reset
    cycles(4);
    rst = 1;
    cycles(2);
    rst = 0;
    idle();
    cycles(2);

    // Resets, each with a stub in the first cycle after it
    reset_then_stub(1, 0);
    reset_then_stub(3, 1);
    crossing = crossing + 12'd1;
    reset_then_stub(2, 0);
    cycles(4);

    // Nine stubs of one bin back to back: counts 1 to 8, then an overflow
    for (int n = 0; n < 9; n++) begin
      stub_valid = 1;
      stub_word = stub(1, 0, $urandom());
      @(negedge clk);
    end
    idle();
    cycles(4);
    if (u_gated.fill_count[{crossing[3:0], 1'b1}] !== 4'd8 || u_gated.overflow_count !== 16'd1) begin
      mismatch("back to back", $sformatf("fill count %h, overflow count %0d",
                         u_gated.fill_count[{crossing[3:0], 1'b1}], u_gated.overflow_count));
    end

    // Stores in the cycle of a clear of their own pair, of another pair, of a flush and of a reset
    for (int at = 1; at <= 4; at++) begin
      crossing = crossing + 12'd1;
      stubs_with_event(6, CLEAR_SAME, at);
      stubs_with_event(6, CLEAR_OTHER, at);
      stubs_with_event(6, FLUSH, at);
      stubs_with_event(6, RESET, at);
    end

    // Clears and a flush with no stub in the judge stage
    crossing = crossing + 12'd1;
    stubs_with_event(5, NONE, 0);
    for (int pair = 0; pair < 16; pair++) begin
      bin_clear = 1;
      bin_index = 4'(pair);
      @(negedge clk);
      bin_clear = 0;
      @(negedge clk);
    end
    stubs_with_event(5, NONE, 0);
    flush = 1;
    @(negedge clk);
    idle();
    cycles(3);

    // scan_en high under traffic, dropped for single capture cycles
    crossing = crossing + 12'd1;
    scan_en = 1;
    for (int n = 0; n < 60; n++) begin
      stub_valid = n % 4 != 3;
      stub_word = stub(n % 2, 0, $urandom());
      bin_clear = n % 17 == 5;
      bin_index = crossing[3:0];
      scan_en = n % 10 != 9;
      @(negedge clk);
    end
    idle();
    scan_en = 0;
    cycles(3);

    // Random traffic with resets, steps, clears, flushes and scan_en windows
    for (int cycle = 0; cycle < 20000; cycle++) begin
      crossing_step = cycle % 28 == 0;
      if (crossing_step) begin
        crossing = crossing + 12'd1;
      end
      rst = $urandom_range(999) < 3;
      stub_valid = $urandom_range(9) < 7;
      stub_word = stub($urandom_range(1), $urandom_range(9) < 8 ? $urandom_range(3) : $urandom_range(12),
                       $urandom());
      stub_enable = $urandom_range(199) != 0;
      flush = $urandom_range(499) == 0;
      bin_clear = $urandom_range(19) == 0;
      bin_index = $urandom_range(1) ? crossing[3:0] - 4'($urandom_range(2)) : 4'($urandom_range(15));
      // Windows of about 20 cycles
      scan_en = scan_en ? $urandom_range(19) != 0 : $urandom_range(999) == 0;
      @(negedge clk);
    end
    idle();
    rst = 0;
    scan_en = 0;
    cycles(5);

    $display("count gate: %0d stores (%0d back to back in one bin, %0d with scan_en high), with a clear of their pair %0d, of another pair %0d, a flush %0d, a reset %0d; %0d clears and %0d flushes with no stub judged; %0d first stubs after a reset; %0d capture cycles; %0d gate edges for %0d open cycles, %0d missed, %0d extra, %0d unknown",
             stores, back_to_back, scan_stores, store_clear_same, store_clear_other, store_flush, store_reset,
             clear_alone, flush_alone, first_stubs, capture_cycles, gate_edges, open_cycles, missed_edges,
             extra_edges, unknown_clocks);
    if (stores < 1000 || back_to_back < 100 || scan_stores < 10 || store_clear_same < 4 || store_clear_other < 4
        || store_flush < 4 || store_reset < 4 || clear_alone < 10 || flush_alone < 1 || first_stubs != 3
        || capture_cycles < 5) begin
      mismatches++;
      $error("the run missed one of its cases");
    end
    if (mismatches > 0) begin
      $display("COUNT GATE FAIL: %0d mismatches", mismatches);
      $fatal(1, "gated fill counts differ from the ungated copy");
    end
    $display("COUNT GATE PASS");
    $finish;
  end

endmodule
