// Rate writes that turn a port's rate back while its mux switches, and core resets that meet a switch to half
`timescale 1ns / 100fs

module rate_reversal_tb;
  localparam logic [5:0]  ADDR_CONTROL = 6'h13;
  localparam logic [5:0]  ADDR_STATUS = 6'h15;
  localparam logic [31:0] RESET_FULL = 32'h2;
  localparam logic [31:0] RESET_HALF = 32'h3;
  localparam realtime     FULL_PERIOD = 0.891;
  localparam realtime     HALF_PERIOD = 1.782;
  localparam realtime     SETTLE_LIMIT = 1000.0;
  localparam int          PRINT_LIMIT = 100;
  localparam int          STOP_AFTER = 400;
  localparam int          MAX_GAP = 8;
  localparam realtime     CCLK_PERIOD = 0.891;

  // Core reset rounds: rst_core_n falls in cclk cycle 1 to FALL_CYCLES after reg_sel of the write of 32'h3
  // and stays low RESET_LOW_MIN to RESET_LOW_MAX
  localparam int          FALL_CYCLES = 13;
  localparam realtime     RESET_LOW_MIN = 16.0;
  localparam realtime     RESET_LOW_MAX = 20.0;

  // A STATUS answer counts as settled once it has shown the last rate for this long without a break. A
  // switch and its reversal take under 20 ns, so a stale answer from before the mux moved can't pass.
  localparam realtime     STEADY_TIME = 60.0;

  // Phases of the run: word clock offsets in ppm of frequency (+ runs fast), rounds of rate writes and
  // rounds with a core reset, mixed in random order. +rounds=N splits N rounds in the same shares. The phase
  // with the strict phase bound (phase 3, both word clocks slow) must follow one with lclk_full slow, because
  // the first lclk phase measured in a phase still runs at the rate of the one before. Phase 4 has both word
  // clocks fast.
  localparam int PHASES = 4;
  real full_ppms [PHASES] = '{137.0, -152.0, -118.0, 186.0};
  real half_ppms [PHASES] = '{-171.0, 118.0, -193.0, 104.0};
  int  phase_rounds [PHASES] = '{400, 240, 160, 120};
  int  phase_reset_rounds [PHASES] = '{520, 520, 390, 390};
  int  phase_done [PHASES];
  int  phase_reset_done [PHASES];

  // Clocks
  logic cclk = 0;
  logic lclk_full = 0;
  logic lclk_half = 0;
  real  full_ppm;
  real  half_ppm;

  initial begin
    full_ppm = full_ppms[0];
    half_ppm = half_ppms[0];
  end

  always #0.4455 cclk = ~cclk;

  // Each word clock edge is kept as a real time and only the wait for it is rounded to the 100 fs grid.
  // Rounding every half period instead would add up to a rate error larger than the ppm offsets.
  initial begin
    realtime edge_at;
    edge_at = 0.02 + 0.001 * $urandom_range(860);
    forever begin
      #(edge_at - $realtime);
      lclk_full = ~lclk_full;
      edge_at += FULL_PERIOD / 2.0 / (1.0 + full_ppm * 1.0e-6);
    end
  end

  initial begin
    realtime edge_at;
    edge_at = 0.02 + 0.001 * $urandom_range(1740);
    forever begin
      #(edge_at - $realtime);
      lclk_half = ~lclk_half;
      edge_at += HALF_PERIOD / 2.0 / (1.0 + half_ppm * 1.0e-6);
    end
  end

  // Port
  logic        rst_core_n = 1'bx;
  logic        rst_lane_n = 1'bx;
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
    .lane0_data (8'h00),
    .lane1_data (8'h00),
    .lane2_data (8'h00),
    .lane3_data (8'h00),
    .lane4_data (8'h00),
    .lane5_data (8'h00),
    .lane6_data (8'h00),
    .lane7_data (8'h00),
    .lane8_data (8'h00),
    .lclk_full  (lclk_full),
    .lclk_half  (lclk_half),
    .cclk       (cclk),
    .tclk       (1'b0),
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  wire on_full = dut.u_rate_mux.on_full;
  wire on_half = dut.u_rate_mux.on_half;

  // Findings
  int errors = 0;
  int phase_number = 0;
  int round_number = -1;

  // Set from a core reset round's first write until its mux has settled again; round_what names the round
  bit    in_reset_round = 0;
  string round_what = "";

  function automatic void finding(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $error("%s", text);
    end
  endfunction

  // Mux enables
  bit      watching = 0;
  bit      both_on = 0;
  int      overlaps = 0;
  realtime both_since;
  realtime longest_overlap = 0;
  int      reset_overlaps = 0;
  realtime reset_longest_overlap = 0;

  // When the enables last came to on_full alone (on_full 1, on_half 0), -1 while they are not
  realtime full_alone_since = -1.0;

  always @(on_full or on_half) begin
    if (on_full === 1'b1 && on_half === 1'b1) begin
      if (!both_on) begin
        both_on = 1;
        both_since = $realtime;
        overlaps++;
        reset_overlaps += in_reset_round;
        finding($sformatf("both enables on at %0.4f ns, round %0d%s", $realtime, round_number, round_what));
      end
    end else if (both_on) begin
      both_on = 0;
      if ($realtime - both_since > longest_overlap) begin
        longest_overlap = $realtime - both_since;
      end
      if (in_reset_round && $realtime - both_since > reset_longest_overlap) begin
        reset_longest_overlap = $realtime - both_since;
      end
      $display("  both enables on from %0.4f to %0.4f ns", both_since, $realtime);
    end
    if (on_full === 1'b1 && on_half === 1'b0) begin
      if (full_alone_since < 0.0) begin
        full_alone_since = $realtime;
      end
    end else begin
      full_alone_since = -1.0;
    end
    if (watching && ($isunknown(on_full) || $isunknown(on_half))) begin
      finding($sformatf("mux enables unknown at %0.4f ns: on_full %b, on_half %b", $realtime, on_full, on_half));
    end
  end

  // Phases at the mux output, in ticks of 100 fs. The bound is 4455 ticks (0.4455 ns) while both word
  // clocks run slow, and 4450 ticks while either runs fast: a full-rate phase at +137 ppm is 0.44544 ns (at
  // +186 ppm 0.44542 ns), and its edges fall on the 100 fs grid.
  int      phase_bound = 4455;
  longint  lclk_changed_at = 0;
  logic    lclk_level = 1'bx;
  longint  shortest_phase [2] = '{longint'(1e9), longint'(1e9)};
  longint  reset_shortest_phase [2] = '{longint'(1e9), longint'(1e9)};
  longint  phase_shortest [PHASES];
  longint  phases = 0;
  int      short_phases = 0;

  function automatic int bound_for(int p);
    return full_ppms[p] > 0.0 || half_ppms[p] > 0.0 ? 4450 : 4455;
  endfunction

  // The cast rounds to the nearest tick, where adding 0.5 first would round some exact times up
  function automatic longint ticks_now();
    return longint'($realtime * 10000.0);
  endfunction

  function automatic string level_name(logic level);
    return level ? "high" : "low";
  endfunction

  always @(dut.lclk) begin
    longint now;
    longint length;
    now = ticks_now();
    length = now - lclk_changed_at;
    if (watching) begin
      if ($isunknown(dut.lclk)) begin
        finding($sformatf("lclk unknown at %0.4f ns", $realtime));
      end else if (lclk_level === dut.lclk) begin
        short_phases++;
        finding($sformatf("%s phase of 0 ns at lclk at %0.4f ns, round %0d%s", level_name(~lclk_level), $realtime,
                          round_number, round_what));
      end else if (!$isunknown(lclk_level)) begin
        phases++;
        if (length < shortest_phase[lclk_level]) begin
          shortest_phase[lclk_level] = length;
        end
        if (length < phase_shortest[phase_number]) begin
          phase_shortest[phase_number] = length;
        end
        if (in_reset_round && length < reset_shortest_phase[lclk_level]) begin
          reset_shortest_phase[lclk_level] = length;
        end
        if (length < phase_bound) begin
          short_phases++;
          finding($sformatf("%s phase of %0.4f ns at lclk, ending at %0.4f ns, round %0d%s (bound %0.4f ns)",
                            level_name(lclk_level), length / 10000.0, $realtime, round_number, round_what,
                            phase_bound / 10000.0));
        end
      end
    end
    lclk_level = dut.lclk;
    lclk_changed_at = now;
  end

  // Register bus: reg_sel for one cycle, reg_ack two cycles later, the next access from the cycle after.
  // enables_taken holds the mux enables just after the edge that takes the access.
  bit         acked;
  realtime    sel_at;
  realtime    ack_at;
  logic [1:0] enables_taken;
  realtime    full_rose_at = 0;
  realtime    half_rose_at = 0;
  real        full_phase_taken;
  real        half_phase_taken;

  always @(posedge lclk_full) begin
    full_rose_at = $realtime;
  end

  always @(posedge lclk_half) begin
    half_rose_at = $realtime;
  end

  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(posedge cclk);
    #0.1;
    sel_at = $realtime;
    reg_sel = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge cclk);
    full_phase_taken = ($realtime - full_rose_at) * (1.0 + full_ppm * 1.0e-6) / FULL_PERIOD;
    half_phase_taken = ($realtime - half_rose_at) * (1.0 + half_ppm * 1.0e-6) / HALF_PERIOD;
    #0.1;
    enables_taken = {on_half, on_full};
    reg_sel = 0;
    reg_write = 0;
    @(posedge cclk);
    #0.1;
    acked = reg_ack === 1'b1;
    ack_at = $realtime - 0.1;
    rdata = reg_rdata;
  endtask

  logic [31:0] control_written = 32'h0;

  task automatic write_register(logic [5:0] address, logic [31:0] data);
    logic [31:0] answer;
    access(1, address, data, answer);
    if (!acked) begin
      finding($sformatf("write of %h to %h unanswered at %0.4f ns", data, address, $realtime));
    end
    if (address == ADDR_CONTROL) begin
      control_written = data;
    end
  endtask

  task automatic read_register(logic [5:0] address, output logic [31:0] data);
    access(0, address, 32'h0, data);
    if (!acked) begin
      finding($sformatf("read of %h unanswered at %0.4f ns", address, $realtime));
    end
  endtask

  // Settling. STATUS is read back to back until it has shown exactly the last rate for STEADY_TIME. The settle
  // time runs from reg_sel of the last write (or from the release of a core reset, from_reset) to the reg_ack
  // of the first answer of that run. The enables and the period at lclk must then agree.
  realtime longest_settle = 0;
  realtime longest_release_status = 0;
  int      status_both = 0;

  function automatic string rate_name(bit half);
    return half ? "half" : "full";
  endfunction

  task automatic wait_settled(bit half, realtime since, bit from_reset);
    string       since_name;
    logic [31:0] status;
    logic [1:0]  expected;
    realtime     steady_from;
    realtime     settle;
    realtime     rising_at;
    realtime     period;
    realtime     expected_period;
    since_name = from_reset ? "the core reset's release" : "the write";
    expected = half ? 2'b10 : 2'b01;
    steady_from = -1.0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[29:28] === 2'b11) begin
        status_both++;
        finding($sformatf("STATUS reads %h at %0.4f ns, mux on full and on half, round %0d%s", status, ack_at,
                          round_number, round_what));
      end
      if (status[29:28] === expected) begin
        if (steady_from < 0.0) begin
          steady_from = ack_at;
        end
        if (ack_at - steady_from >= STEADY_TIME) begin
          break;
        end
      end else begin
        steady_from = -1.0;
      end
      if (ack_at - since > SETTLE_LIMIT + STEADY_TIME) begin
        finding($sformatf("STATUS reads %h at %0.4f ns, not settled on %s %0.1f ns after %s, round %0d%s",
                          status, ack_at, rate_name(half), ack_at - since, since_name, round_number, round_what));
        return;
      end
    end

    settle = steady_from - since;
    if (from_reset && settle > longest_release_status) begin
      longest_release_status = settle;
    end else if (!from_reset && settle > longest_settle) begin
      longest_settle = settle;
    end
    if (settle > SETTLE_LIMIT) begin
      finding($sformatf("STATUS settled on %s %0.1f ns after %s, round %0d%s", rate_name(half), settle,
                        since_name, round_number, round_what));
    end

    if (on_full !== !half || on_half !== half) begin
      finding($sformatf("on_full %b, on_half %b at %0.4f ns, STATUS settled on %s, round %0d%s", on_full, on_half,
                        $realtime, rate_name(half), round_number, round_what));
    end

    // A stopped lclk must not hang the round
    period = 0.0;
    fork
      begin
        @(posedge dut.lclk);
        rising_at = $realtime;
        @(posedge dut.lclk);
        period = $realtime - rising_at;
      end
      #(3.0 * HALF_PERIOD);
    join_any
    disable fork;
    expected_period = half ? HALF_PERIOD / (1.0 + half_ppm * 1.0e-6) : FULL_PERIOD / (1.0 + full_ppm * 1.0e-6);
    if (period < expected_period - 0.0003 || period > expected_period + 0.0003) begin
      finding($sformatf("lclk period %0.4f ns at %0.4f ns after settling on %s, the word clock's is %0.4f ns, round %0d",
                        period, $realtime, rate_name(half), expected_period, round_number));
    end
  endtask

  // Rounds. The writes after the first alternate between the two rates, each drawn gap in idle cycles
  // after the previous write's reg_ack (0 is back to back). The third write turns the switch back.
  int kind_rounds [3];
  int gap_rounds [MAX_GAP + 1];
  int gap_overlaps [MAX_GAP + 1];
  int landed [3];
  int phase_bins [8][8];

  function automatic int phase_bin(real phase);
    int bin;
    bin = $rtoi(phase * 8.0);
    return bin < 0 ? 0 : bin > 7 ? 7 : bin;
  endfunction

  task automatic run_round(bit start_half, int writes, int first_gap, int reverse_gap, int last_gap);
    logic [31:0] start;
    logic [31:0] other;
    logic [31:0] value;
    logic [31:0] readback;
    int          gap;
    int          overlaps_before;
    start = start_half ? RESET_HALF : RESET_FULL;
    other = start_half ? RESET_FULL : RESET_HALF;

    if (control_written !== start) begin
      write_register(ADDR_CONTROL, start);
      wait_settled(start_half, sel_at, 0);
    end
    repeat ($urandom_range(7)) @(posedge cclk);

    overlaps_before = overlaps;
    for (int w = 0; w < writes; w++) begin
      gap = w == 1 ? first_gap : w == 2 ? reverse_gap : last_gap;
      if (w > 0) begin
        repeat (gap) @(posedge cclk);
      end
      value = w % 2 ? other : start;
      write_register(ADDR_CONTROL, value);
      if (w == 2) begin
        if (enables_taken === (start_half ? 2'b10 : 2'b01)) begin
          landed[0]++;
        end else if (enables_taken === 2'b00) begin
          landed[1]++;
        end else if (enables_taken === (start_half ? 2'b01 : 2'b10)) begin
          landed[2]++;
        end
        phase_bins[phase_bin(full_phase_taken)][phase_bin(half_phase_taken)]++;
      end
    end
    wait_settled(value[0], sel_at, 0);

    read_register(ADDR_CONTROL, readback);
    if (readback !== value) begin
      finding($sformatf("CONTROL reads %h, %h was written last, round %0d", readback, value, round_number));
    end

    gap_rounds[reverse_gap]++;
    if (overlaps > overlaps_before) begin
      gap_overlaps[reverse_gap]++;
    end
  endtask

  // Core reset rounds. The port starts alone at full rate (mux on lclk_full, CONTROL 32'h0 or 32'h2, or it is
  // first written 32'h2 and left to settle). CONTROL is written 32'h2, then 32'h3 after write_gap idle cycles
  // (1 is 4 cclk periods, 3.564 ns, from reg_sel to reg_sel), and rst_core_n falls in cclk cycle fall_cycle
  // after the second write's reg_sel: at a random point between cclk edge fall_cycle after reg_sel rises
  // (edge 1 takes the write) and the next, 10 ps clear of both, so N * 0.891 - 0.09 ns to
  // N * 0.891 + 0.78 ns after reg_sel. It stays low 16 to 20 ns (1 ps steps) and is released. From the
  // release the mux must come to lclk_full alone (on_full 1, on_half 0) and STATUS show full within
  // SETTLE_LIMIT, and CONTROL must then read 0.
  int      reset_rounds_done = 0;
  int      fall_rounds [FALL_CYCLES + 1];
  int      fall_overlaps [FALL_CYCLES + 1];
  int      write_gap_rounds [MAX_GAP + 1];
  int      write_gap_overlaps [MAX_GAP + 1];
  int      reset_landed [4];
  int      reset_phase_bins [8][8];
  realtime longest_release_to_full = 0;
  realtime longest_fall_to_full = 0;
  realtime shortest_low = 1.0e9;
  realtime longest_low = 0;

  task automatic run_reset_round(int write_gap, int fall_cycle);
    logic [31:0] answer;
    logic [31:0] readback;
    realtime     fall_delay;
    realtime     low_time;
    realtime     fell_at;
    realtime     released_at;
    realtime     to_full;
    bit          second_acked;
    realtime     second_ack_at;
    int          overlaps_before;

    if (control_written[0] !== 1'b0) begin
      write_register(ADDR_CONTROL, RESET_FULL);
      wait_settled(0, sel_at, 0);
    end
    repeat ($urandom_range(7)) @(posedge cclk);

    in_reset_round = 1;
    overlaps_before = overlaps;
    fall_delay = fall_cycle * CCLK_PERIOD - 0.09 + 0.001 * $urandom_range(870);
    low_time = RESET_LOW_MIN + 0.001 * $urandom_range($rtoi((RESET_LOW_MAX - RESET_LOW_MIN) * 1000.0));
    write_register(ADDR_CONTROL, RESET_FULL);
    repeat (write_gap) @(posedge cclk);
    fork
      begin
        access(1, ADDR_CONTROL, RESET_HALF, answer);
        second_acked = acked;
        second_ack_at = ack_at;
      end
      begin
        @(posedge reg_sel);
        #(fall_delay);
        case ({on_half, on_full})
          2'b01:   reset_landed[0]++;
          2'b00:   reset_landed[1]++;
          2'b10:   reset_landed[2]++;
          default: reset_landed[3]++;
        endcase
        reset_phase_bins[phase_bin(($realtime - full_rose_at) * (1.0 + full_ppm * 1.0e-6) / FULL_PERIOD)]
                        [phase_bin(($realtime - half_rose_at) * (1.0 + half_ppm * 1.0e-6) / HALF_PERIOD)]++;
        rst_core_n = 0;
        fell_at = $realtime;
        #(low_time);
        rst_core_n = 1;
        released_at = $realtime;
      end
    join
    control_written = 32'h0;
    low_time = released_at - fell_at;
    shortest_low = low_time < shortest_low ? low_time : shortest_low;
    longest_low = low_time > longest_low ? low_time : longest_low;

    // The answer is sampled 0.1 ns after the edge that raises reg_ack; a reset that has fallen by then may
    // have cleared it
    if (!second_acked && fell_at > second_ack_at + 0.1) begin
      finding($sformatf("write of %h to %h unanswered at %0.4f ns, round %0d%s", RESET_HALF, ADDR_CONTROL,
                        second_ack_at + 0.1, round_number, round_what));
    end

    // The reset synchronizer releases the port registers within three cycles
    repeat (8) @(posedge cclk);
    wait_settled(0, released_at, 1);
    if (full_alone_since < 0.0) begin
      finding($sformatf("mux not on lclk_full alone at %0.4f ns, %0.1f ns after the core reset's release: on_full %b, on_half %b, round %0d%s",
                        $realtime, $realtime - released_at, on_full, on_half, round_number, round_what));
    end else begin
      to_full = full_alone_since > fell_at ? full_alone_since - fell_at : 0.0;
      if (to_full > longest_fall_to_full) begin
        longest_fall_to_full = to_full;
      end
      to_full = full_alone_since > released_at ? full_alone_since - released_at : 0.0;
      if (to_full > longest_release_to_full) begin
        longest_release_to_full = to_full;
      end
      if (to_full > SETTLE_LIMIT) begin
        finding($sformatf("mux on lclk_full alone only %0.1f ns after the core reset's release, round %0d%s", to_full,
                          round_number, round_what));
      end
    end

    read_register(ADDR_CONTROL, readback);
    if (readback !== 32'h0) begin
      finding($sformatf("CONTROL reads %h after the core reset, round %0d%s", readback, round_number, round_what));
    end
    in_reset_round = 0;

    fall_rounds[fall_cycle]++;
    write_gap_rounds[write_gap]++;
    if (overlaps > overlaps_before) begin
      fall_overlaps[fall_cycle]++;
      write_gap_overlaps[write_gap]++;
    end
  endtask

  // Summary
  task automatic report();
    string line;
    $display("rate reversal: %0d rounds (%0d of three writes from full, %0d from half, %0d of four writes, %0d with a core reset)",
             round_number + 1, kind_rounds[0], kind_rounds[1], kind_rounds[2], reset_rounds_done);
    for (int p = 0; p <= phase_number; p++) begin
      $display("rate reversal phase %0d: full %+0.0f ppm, half %+0.0f ppm, %0d rounds and %0d with a core reset, shortest lclk phase %0.4f ns (bound %0.4f ns)",
               p + 1, full_ppms[p], half_ppms[p], phase_done[p], phase_reset_done[p], phase_shortest[p] / 10000.0,
               bound_for(p) / 10000.0);
    end
    $display("rate reversal: reversing write taken %0d times before the mux left, %0d in transit, %0d after it arrived",
             landed[0], landed[1], landed[2]);
    begin
      int hit;
      int fewest;
      hit = 0;
      fewest = 1 << 30;
      for (int f = 0; f < 8; f++) begin
        for (int h = 0; h < 8; h++) begin
          hit += phase_bins[f][h] > 0;
          fewest = phase_bins[f][h] < fewest ? phase_bins[f][h] : fewest;
        end
      end
      $display("rate reversal: word clock phases at the edge that takes the reversing write: %0d of 64 eighths of full by half, fewest %0d rounds in one",
               hit, fewest);
    end
    line = "";
    for (int g = 0; g <= MAX_GAP; g++) begin
      line = {line, $sformatf(" %0d:%0d/%0d", g, gap_overlaps[g], gap_rounds[g])};
    end
    $display("rate reversal: rounds with both enables on by gap before the reversing write:%s", line);
    $display("rate reversal: longest settle %0.1f ns (limit %0.1f ns)", longest_settle, SETTLE_LIMIT);
    $display("rate reversal: shortest lclk phase %0.4f ns high, %0.4f ns low in %0d phases, %0d under the bound",
             shortest_phase[1] / 10000.0, shortest_phase[0] / 10000.0, phases, short_phases);
    $display("rate reversal: %0d overlaps of on_full and on_half (longest %0.4f ns), %0d STATUS answers with both bits",
             overlaps, longest_overlap, status_both);
    $display("rate reversal reset: %0d rounds with a core reset %0.3f to %0.3f ns long; the reset fell with the mux on full alone %0d times, on neither %0d, on half alone %0d, other %0d",
             reset_rounds_done, shortest_low, longest_low, reset_landed[0], reset_landed[1], reset_landed[2],
             reset_landed[3]);
    begin
      int hit;
      int fewest;
      hit = 0;
      fewest = 1 << 30;
      for (int f = 0; f < 8; f++) begin
        for (int h = 0; h < 8; h++) begin
          hit += reset_phase_bins[f][h] > 0;
          fewest = reset_phase_bins[f][h] < fewest ? reset_phase_bins[f][h] : fewest;
        end
      end
      $display("rate reversal reset: word clock phases at the reset's fall: %0d of 64 eighths of full by half, fewest %0d rounds in one",
               hit, fewest);
    end
    line = "";
    for (int n = 1; n <= FALL_CYCLES; n++) begin
      line = {line, $sformatf(" %0d:%0d/%0d", n, fall_overlaps[n], fall_rounds[n])};
    end
    $display("rate reversal reset: rounds with both enables on by cclk cycle of the reset's fall after reg_sel of 32'h3:%s",
             line);
    line = "";
    for (int g = 0; g <= MAX_GAP; g++) begin
      line = {line, $sformatf(" %0d:%0d/%0d", g, write_gap_overlaps[g], write_gap_rounds[g])};
    end
    $display("rate reversal reset: rounds with both enables on by idle cycles between 32'h2 and 32'h3:%s", line);
    $display("rate reversal reset: %0d overlaps of on_full and on_half (longest %0.4f ns), shortest lclk phase %0.4f ns high, %0.4f ns low",
             reset_overlaps, reset_longest_overlap, reset_shortest_phase[1] / 10000.0,
             reset_shortest_phase[0] / 10000.0);
    $display("rate reversal reset: longest from the release to the mux on lclk_full alone %0.1f ns (from the fall %0.1f ns), to STATUS steady on full %0.1f ns (limit %0.1f ns)",
             longest_release_to_full, longest_fall_to_full, longest_release_status, SETTLE_LIMIT);
    if (errors > PRINT_LIMIT) begin
      $display("rate reversal: %0d findings, the first %0d printed", errors, PRINT_LIMIT);
    end
    if (errors == 0) begin
      $display("RATE REVERSAL PASS");
      $finish;
    end else begin
      $display("RATE REVERSAL FAIL");
      $fatal(1, "%0d findings", errors);
    end
  endtask

  function automatic int all_rounds();
    int sum;
    sum = 0;
    for (int p = 0; p < PHASES; p++) begin
      sum += phase_rounds[p] + phase_reset_rounds[p];
    end
    return sum;
  endfunction

  // Run
  initial begin
    bit start_half;
    int writes;
    int first_gap;
    int reverse_gap;
    int last_gap;
    int total_rounds;
    int planned;
    int given;
    int writes_left;
    int resets_left;
    bit reset_round;

    for (int p = 0; p < PHASES; p++) begin
      phase_shortest[p] = longint'(1e9);
    end
    if ($value$plusargs("rounds=%d", total_rounds)) begin
      planned = all_rounds();
      given = 0;
      for (int p = 0; p < PHASES; p++) begin
        phase_rounds[p] = longint'(total_rounds) * phase_rounds[p] / planned;
        phase_reset_rounds[p] = longint'(total_rounds) * phase_reset_rounds[p] / planned;
        given += phase_rounds[p] + phase_reset_rounds[p];
      end
      phase_reset_rounds[PHASES - 1] += total_rounds - given;
    end
    #0.5;
    rst_core_n = 0;
    rst_lane_n = 0;
    #16.0;
    rst_core_n = 1;
    rst_lane_n = 1;
    repeat (8) @(posedge cclk);
    wait_settled(0, $realtime, 0);
    watching = 1;

    for (int r = 0; r < all_rounds() && errors < STOP_AFTER; r++) begin
      while (phase_done[phase_number] + phase_reset_done[phase_number]
             == phase_rounds[phase_number] + phase_reset_rounds[phase_number]) begin
        phase_number++;
        full_ppm = full_ppms[phase_number];
        half_ppm = half_ppms[phase_number];
      end
      phase_bound = bound_for(phase_number);
      round_number = r;

      // The rounds of a phase come in random order, but round 0 is the input that failed on release 1.4. Core
      // reset rounds take the fall cycles in turn, and half of them have the writes 3.564 ns apart.
      writes_left = phase_rounds[phase_number] - phase_done[phase_number];
      resets_left = phase_reset_rounds[phase_number] - phase_reset_done[phase_number];
      reset_round = writes_left == 0 || (r > 0 && $urandom_range(writes_left + resets_left - 1) < resets_left);
      if (reset_round) begin
        int fall_cycle;
        int write_gap;
        fall_cycle = 1 + reset_rounds_done % FALL_CYCLES;
        write_gap = $urandom_range(1) ? 1 : $urandom_range(MAX_GAP);
        round_what = $sformatf(" (core reset in cycle %0d after the write of 32'h3, %0d idle cycles between the writes)",
                               fall_cycle, write_gap);
        phase_reset_done[phase_number]++;
        reset_rounds_done++;
        run_reset_round(write_gap, fall_cycle);
        round_what = "";
        continue;
      end
      phase_done[phase_number]++;

      // Round 0 is the input that failed on release 1.4: one idle cycle before each write
      if (r == 0) begin
        start_half = 0;
        writes = 3;
        first_gap = 1;
        reverse_gap = 1;
      end else begin
        first_gap = $urandom_range(MAX_GAP);
        reverse_gap = $urandom_range(MAX_GAP);
        last_gap = $urandom_range(MAX_GAP);
        case ($urandom_range(9))
          0, 1:    begin start_half = 1; writes = 3; end
          2, 3:    begin start_half = $urandom_range(1); writes = 4; end
          default: begin start_half = 0; writes = 3; end
        endcase
      end
      kind_rounds[writes == 4 ? 2 : start_half]++;
      run_round(start_half, writes, first_gap, reverse_gap, last_gap);
    end
    report();
  end

  // A round that fails to settle takes up to two waits of SETTLE_LIMIT + STEADY_TIME
  initial begin
    #1.0;
    #(10_000.0 + 3_000.0 * all_rounds());
    finding($sformatf("time-out at round %0d", round_number));
    report();
  end

endmodule
