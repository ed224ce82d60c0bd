// DROP_COUNT of the port RTL against the lane FIFOs' own counters. Every answer must be a count that its
// lane held, and may stand at most +age_limit cclk edges (4) behind the lane at the answer edge: two edges
// for the change flag's synchronizer and two for the copy. A drained lane's count must equal the stubs it
// was sent less those that came out. Runs one case a simulation (+case=NAME).
`timescale 1ns / 100fs

module drop_count_tb;
  import ssr_model_pkg::header_word;

  localparam int LANES = 9;
  localparam logic [5:0] ADDR_LANE_ENABLE = 6'h12;
  localparam logic [5:0] ADDR_CONTROL = 6'h13;
  localparam logic [5:0] ADDR_STATUS = 6'h15;
  localparam logic [5:0] ADDR_DROP_COUNT = 6'h16;

  // Clocks. The word clocks run 0.3% fast, so that their edges walk through every phase of cclk.
  logic cclk = 0;
  logic lclk_full = 0;
  logic lclk_half = 0;
  logic tclk = 0;
  bit   full_stopped = 0;
  bit   half_stopped = 0;
  real  full_period = 0.891 * 0.997;
  real  half_period = 1.782 * 0.997;

  bit   cclk_stopped = 0;

  always #0.4455 begin
    if (!cclk_stopped || cclk) begin
      cclk = ~cclk;
    end
  end

  initial begin
    #0.13;
    forever begin
      #(full_period / 2.0);
      if (!full_stopped || lclk_full) begin
        lclk_full = ~lclk_full;
      end
    end
  end

  initial begin
    #0.31;
    forever begin
      #(half_period / 2.0);
      if (!half_stopped || lclk_half) begin
        lclk_half = ~lclk_half;
      end
    end
  end

  longint cycle = 0;

  always @(posedge cclk) begin
    cycle++;
  end

  // Port
  logic [7:0]  lane_data [LANES];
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
  logic        scan_en = 0;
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
    .test_mode  (1'b0),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int age_limit = 4;
  string case_name;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // Lane traffic: byte-aligned frames of one crossing each. Stub bytes keep their upper nibble at zero,
  // so that no bit offset of the stream can show a false sync byte.
  bit          half = 0;
  int          load_low [LANES];
  int          load_high [LANES];
  int          load_every [LANES];
  bit          counting = 0;
  longint      sent [LANES];
  longint      received [LANES];
  int          crossing = 100;
  int          word_index = 0;
  logic [7:0]  frame [LANES][28];

  function automatic void build_frames();
    int          words;
    int          capacity;
    logic [31:0] header;
    words = half ? 14 : 28;
    capacity = half ? 3 : 8;
    for (int l = 0; l < LANES; l++) begin
      int count;
      count = 0;
      if (load_every[l] > 0 && $urandom_range(load_every[l] - 1) == 0) begin
        count = $urandom_range(load_high[l], load_low[l]);
      end
      if (count > capacity) begin
        count = capacity;
      end
      header = header_word(crossing, count, l % 2);
      for (int w = 0; w < 28; w++) begin
        frame[l][w] = 8'h00;
      end
      frame[l][0] = header[31:24];
      frame[l][1] = header[23:16];
      frame[l][2] = header[15:8];
      frame[l][3] = header[7:0];
      for (int k = 0; k < count; k++) begin
        frame[l][4 + 3 * k] = 8'($urandom_range(15));
        frame[l][5 + 3 * k] = 8'($urandom_range(15));
        frame[l][6 + 3 * k] = 8'($urandom_range(15));
      end
      if (counting) begin
        sent[l] += count;
      end
    end
    crossing = (crossing + 1) % 3564;
  endfunction

  task automatic drive_word();
    if (word_index == 0) begin
      build_frames();
    end
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = frame[l][word_index];
    end
    word_index++;
    if (word_index >= (half ? 14 : 28)) begin
      word_index = 0;
    end
  endtask

  always @(negedge lclk_full) begin
    if (!half) begin
      drive_word();
    end
  end

  always @(negedge lclk_half) begin
    if (half) begin
      drive_word();
    end
  end

  // Stubs out, by their lane's r0 (lane + 1)
  always @(posedge cclk) begin
    if (stub_valid === 1'b1) begin
      int r;
      r = int'(stub_word[6:0]);
      if (r >= 1 && r <= LANES) begin
        received[r - 1]++;
      end else begin
        fail($sformatf("stub with r = %0d, from no lane", r));
      end
    end
  end

  function automatic void set_load(int low, int high, int every);
    for (int l = 0; l < LANES; l++) begin
      load_low[l] = low;
      load_high[l] = high;
      load_every[l] = every;
    end
  endfunction

  // Each lane's count in the lane domain, with the cclk cycle of every change
  typedef struct {
    longint cycle;
    realtime at;
    logic [15:0] value;
    bit gate_open;
  } change_t;

  change_t    history [LANES][$];
  bit         history_on = 0;
  wire [15:0] lane_counts [LANES];
  wire [3:0]  lane_enables [LANES];
  wire [3:0]  gate_clocks [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    wire [15:0] lane_count = dut.g_lane[l].u_fifo.drop_count;
    wire        changed_seen = dut.u_regs.g_sync_drop[l].changed_seen;

    assign lane_counts[l] = lane_count;
    assign gate_clocks[l] = {dut.g_lane[l].u_fifo.drop_clock, dut.u_regs.g_sync_drop[l].capture_clock,
                             dut.g_lane[l].u_aligner.frame_clock, dut.g_lane[l].u_aligner.next_clock};
    assign lane_enables[l] = {dut.g_lane[l].u_fifo.u_gate_drop.enable, dut.u_regs.g_sync_drop[l].u_gate_capture.enable,
                              dut.g_lane[l].u_aligner.u_gate_frame.enable, dut.g_lane[l].u_aligner.u_gate_next.enable};

    always @(lane_count) begin
      if (history_on) begin
        if ($isunknown(lane_count)) begin
          fail($sformatf("lane %0d: the lane's count is unknown", l));
        end
        history[l].push_back('{cycle, $realtime, lane_count, changed_seen === 1'b1});
        while (history[l].size() > 64 && history[l][1].cycle < cycle - 200) begin
          void'(history[l].pop_front());
        end
      end
    end
  end

  function automatic logic [15:0] lane_count_now(int l);
    return history[l].size() ? history[l][$].value : 16'hxxxx;
  endfunction

  // Read statistics
  int age_counts [0:63];
  int reads = 0;
  int changed_reads = 0;
  int worst_age = 0;
  int same_cycle_old = 0;
  int same_cycle_new = 0;
  int before_old = 0;
  int before_new = 0;
  int same_cycle_open = 0;
  int before_open = 0;
  bit saw_wrap_top = 0;
  bit saw_wrap_zero = 0;

  // Judge one answer: value v of lane l, answered at cycle answer, requested in cycle request
  function automatic void judge(int l, logic [15:0] v, longint request, longint answer);
    int last;
    int age;
    reads++;
    if ($isunknown(v)) begin
      fail($sformatf("DROP_COUNT %0d reads %h", l, v));
      return;
    end
    if (history[l].size() == 0) begin
      return;
    end

    // The newest change at or before the answer edge that left the count at v
    last = -1;
    for (int i = history[l].size() - 1; i >= 0; i--) begin
      if (history[l][i].cycle < answer && history[l][i].value == v) begin
        last = i;
        break;
      end
    end
    if (last < 0) begin
      fail($sformatf("DROP_COUNT %0d reads %h, which the lane did not hold in the last %0d changes", l, v,
                     history[l].size()));
      return;
    end
    if (last == history[l].size() - 1 || history[l][last + 1].cycle >= answer) begin
      age = 0;
    end else begin
      age = int'(answer - history[l][last + 1].cycle);
    end
    if (age > 0) begin
      changed_reads++;
    end
    age_counts[age > 63 ? 63 : age]++;
    if (age > worst_age) begin
      worst_age = age;
    end
    if (age > age_limit) begin
      fail($sformatf("DROP_COUNT %0d reads %h, %0d cclk edges after the lane moved on to %h", l, v, age,
                     history[l][last + 1].value));
    end
    if (v >= 16'hFF80) begin
      saw_wrap_top = 1;
    end
    if (v < 16'h0080 && saw_wrap_top) begin
      saw_wrap_zero = 1;
    end

    // A change in the request's cycle or the one before
    for (int i = 1; i < history[l].size(); i++) begin
      if (history[l][i].cycle == request || history[l][i].cycle == request - 1) begin
        bit is_new;
        is_new = v == history[l][i].value;
        if (history[l][i].cycle == request) begin
          if (is_new) same_cycle_new++; else same_cycle_old++;
          same_cycle_open += history[l][i].gate_open;
        end else begin
          if (is_new) before_new++; else before_old++;
          before_open += history[l][i].gate_open;
        end
        if (history[l][i].gate_open) begin
          $display("read of lane %0d in cycle %0d: count moved to %h in cycle %0d with the capture gate open, answer %h (%s)",
                   l, request, history[l][i].value, history[l][i].cycle, v, is_new ? "new" : "old");
        end
      end
    end
  endfunction

  // Register bus: one access, answered two edges after reg_sel. A read of a DROP_COUNT is judged.
  bit     acked;
  longint answer_cycle;

  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    longint request;
    @(posedge cclk);
    #0.1;
    request = cycle;
    reg_sel = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge cclk);
    #0.1;
    reg_sel = 0;
    reg_write = 0;
    @(posedge cclk);
    #0.1;
    acked = reg_ack === 1'b1;
    answer_cycle = cycle;
    rdata = reg_rdata;
    if (!write && acked && address >= ADDR_DROP_COUNT && address < ADDR_DROP_COUNT + LANES) begin
      judge(int'(address - ADDR_DROP_COUNT), rdata[15:0], request, cycle);
    end
  endtask

  task automatic write_register(logic [5:0] address, logic [31:0] data);
    logic [31:0] answer;
    access(1, address, data, answer);
    if (!acked) begin
      fail($sformatf("write of %h unanswered", address));
    end
  endtask

  bit core_in_reset = 0;

  task automatic read_register(logic [5:0] address, output logic [31:0] data);
    access(0, address, 32'h0, data);
    if (!acked && !core_in_reset) begin
      fail($sformatf("read of %h unanswered", address));
    end
  endtask

  task automatic read_drop(int l, output logic [15:0] value);
    logic [31:0] data;
    read_register(ADDR_DROP_COUNT + 6'(l), data);
    value = data[15:0];
  endtask

  // Reads of random lanes with random gaps, for n cycles
  task automatic read_for(longint n, int lane = -1);
    longint stop;
    logic [15:0] value;
    stop = cycle + n;
    while (cycle < stop) begin
      read_drop(lane >= 0 ? lane : $urandom_range(LANES - 1), value);
      repeat ($urandom_range(2)) @(posedge cclk);
    end
  endtask

  // Configuration: constants with r0 = lane + 1, all lanes on, then empty frames until every lane locks
  task automatic wait_locked();
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      read_register(ADDR_STATUS, status);
      if (status[8:0] == 9'h1FF) begin
        return;
      end
      repeat (20) @(posedge cclk);
    end
    fail($sformatf("lanes not locked: STATUS %h", status));
  endtask

  task automatic configure();
    write_register(ADDR_LANE_ENABLE, 32'h0);
    repeat (20) @(posedge cclk);
    for (int l = 0; l < LANES; l++) begin
      write_register(6'(2 * l), 32'h0);
      write_register(6'(2 * l + 1), 32'(l + 1));
    end
    set_load(0, 0, 1);
    write_register(ADDR_LANE_ENABLE, 32'h1FF);
    wait_locked();
  endtask

  // Drain, then every lane's count against its stubs sent less received, from the counts at start
  logic [15:0] count_at_start [LANES];

  task automatic start_counting();
    @(negedge (half ? lclk_half : lclk_full));
    wait (word_index == 0);
    for (int l = 0; l < LANES; l++) begin
      sent[l] = 0;
      received[l] = 0;
      count_at_start[l] = lane_count_now(l);
    end
    counting = 1;
  endtask

  task automatic check_accounting(string label);
    logic [15:0] value;
    set_load(0, 0, 1);
    repeat (6 * 28 * (half ? 2 : 1)) @(posedge cclk);
    counting = 0;
    repeat (200) @(posedge cclk);
    for (int l = 0; l < LANES; l++) begin
      read_drop(l, value);
      if (16'(value - count_at_start[l]) != 16'(sent[l] - received[l])) begin
        fail($sformatf("%s: lane %0d counts %0d drops, %0d stubs sent and %0d received", label, l,
                       16'(value - count_at_start[l]), sent[l], received[l]));
      end else begin
        $display("%s: lane %0d dropped %0d of %0d stubs, DROP_COUNT %h", label, l, sent[l] - received[l],
                 sent[l], value);
      end
    end
  endtask

  // Resets. The power-up reset releases both pins together, or one 20 ns after the other (+release=).
  string release_order = "together";

  task automatic power_up();
    foreach (lane_data[l]) begin
      lane_data[l] = 'x;
    end
    #0.5;
    rst_core_n = 0;
    rst_lane_n = 0;
    #16.0;
    if (release_order == "lane_late") begin
      rst_core_n = 1;
      #20.0;
    end else if (release_order == "core_late") begin
      rst_lane_n = 1;
      #20.0;
    end
    rst_core_n = 1;
    rst_lane_n = 1;
    repeat (8) @(posedge cclk);
    history_on = 1;
    capture_watch = 1;
    for (int l = 0; l < LANES; l++) begin
      history[l].push_back('{cycle, $realtime, lane_counts[l], 1'b0});
    end
  endtask

  task automatic check_enables_known(string label);
    for (int l = 0; l < LANES; l++) begin
      if ($isunknown(lane_enables[l])) begin
        fail($sformatf("%s: lane %0d has an unknown gate enable", label, l));
      end
    end
  endtask

  // Reads right after a reset ends: the first cycle after the pin rises, and the first after the domain's
  // own reset register falls
  task automatic reads_after(string label, int lane, logic [15:0] expected, bit at_pin_acked);
    logic [31:0] data;
    access(0, ADDR_DROP_COUNT + 6'(lane), 32'h0, data);
    $display("%s: DROP_COUNT %0d read in the first cycle after the pin rose: %s %h", label, lane,
             acked ? "answer" : "no answer", data[15:0]);
    if (acked != at_pin_acked) begin
      fail($sformatf("%s: the read at the pin's release is %s", label, acked ? "answered" : "not answered"));
    end
    if (acked && data[15:0] !== expected) begin
      fail($sformatf("%s: DROP_COUNT %0d reads %h, expected %h", label, lane, data[15:0], expected));
    end
  endtask

  // Cases
  task automatic case_traffic();
    configure();
    set_load(5, 8, 2);
    start_counting();
    read_for(20000);
    check_accounting("traffic");
  endtask

  task automatic case_wrap();
    logic [15:0] value;
    configure();
    set_load(8, 8, 1);
    start_counting();
    while (lane_count_now(0) < 16'hFF80) begin
      @(posedge cclk);
    end
    load_every[0] = 2;
    load_low[0] = 0;
    load_high[0] = 8;
    while (lane_count_now(0) >= 16'hFF80 || lane_count_now(0) < 16'h0010) begin
      read_drop(0, value);
      repeat ($urandom_range(3)) @(posedge cclk);
    end
    check_accounting("wrap");
    if (!saw_wrap_top || !saw_wrap_zero) begin
      fail("the reads never saw lane 0 at 16'hFF80 or above and then below 16'h0080");
    end
  endtask

  task automatic case_resets();
    logic [15:0] value;
    logic [15:0] kept [LANES];
    configure();
    set_load(8, 8, 1);
    read_for(2000);

    // Lane reset pin
    fork
      read_for(60);
      begin
        @(posedge cclk);
        #0.37;
        rst_lane_n = 0;
      end
    join
    #13.0;
    rst_lane_n = 1;
    @(posedge cclk);
    reads_after("rst_lane_n", 3, 16'h0, 1);
    wait (dut.lane_reset === 1'b0);
    @(posedge cclk);
    read_drop(4, value);
    $display("rst_lane_n: DROP_COUNT 4 read in the first cycle after the lane reset register fell: %h", value);
    if (value !== 16'h0) begin
      fail($sformatf("rst_lane_n: DROP_COUNT 4 reads %h after the lane reset", value));
    end
    wait_locked();
    read_for(2000);

    // Lane soft reset, through the register
    read_for(30);
    write_register(ADDR_CONTROL, 32'h2);
    repeat (20) @(posedge cclk);
    write_register(ADDR_CONTROL, 32'h0);
    read_drop(5, value);
    $display("soft reset: DROP_COUNT 5 read in the first access after CONTROL bit 1 was cleared: %h", value);
    if (value !== 16'h0) begin
      fail($sformatf("soft reset: DROP_COUNT 5 reads %h after the soft reset", value));
    end
    wait (dut.lane_reset === 1'b0);
    @(posedge cclk);
    read_drop(6, value);
    $display("soft reset: DROP_COUNT 6 read in the first cycle after the lane reset register fell: %h", value);
    if (value !== 16'h0) begin
      fail($sformatf("soft reset: DROP_COUNT 6 reads %h after the soft reset", value));
    end
    wait_locked();
    read_for(2000);

    // Core reset pin. The lane enables return to 0, so the counts stand still from the lanes' clear on.
    fork
      read_for(60);
      begin
        @(posedge cclk);
        #0.21;
        rst_core_n = 0;
        core_in_reset = 1;
      end
    join
    #13.0;
    for (int l = 0; l < LANES; l++) begin
      kept[l] = lane_count_now(l);
    end
    rst_core_n = 1;
    @(posedge cclk);
    reads_after("rst_core_n", 1, kept[1], 0);
    wait (dut.core_reset === 1'b0);
    core_in_reset = 0;
    @(posedge cclk);
    read_drop(2, value);
    $display("rst_core_n: DROP_COUNT 2 read in the first cycle after the core reset register fell: %h (lane %h)",
             value, kept[2]);
    if (value !== kept[2]) begin
      fail($sformatf("rst_core_n: DROP_COUNT 2 reads %h, the lane holds %h", value, kept[2]));
    end
    for (int l = 0; l < LANES; l++) begin
      read_drop(l, value);
      if (value !== kept[l]) begin
        fail($sformatf("rst_core_n: DROP_COUNT %0d reads %h, the lane holds %h", l, value, kept[l]));
      end
    end
    configure();
    set_load(8, 8, 1);
    read_for(2000);
  endtask

  // Rate writes without the soft reset, under load, then back
  task automatic case_rate();
    logic [31:0] status;
    configure();
    set_load(8, 8, 1);
    read_for(3000);
    write_register(ADDR_CONTROL, 32'h1);
    read_for(200);
    do begin
      read_register(ADDR_STATUS, status);
    end while (status[29] !== 1'b1);
    half = 1;
    read_for(200);
    wait_locked();
    set_load(3, 3, 1);
    read_for(4000);
    write_register(ADDR_CONTROL, 32'h0);
    read_for(200);
    do begin
      read_register(ADDR_STATUS, status);
    end while (status[28] !== 1'b1);
    half = 0;
    read_for(200);
    wait_locked();
    set_load(8, 8, 1);
    read_for(3000);
  endtask

  // The selected word clock stops with a lane's change flag set, then with every flag clear
  int capture_edges [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_capture_edges
    always @(posedge dut.u_regs.g_sync_drop[l].capture_clock) begin
      capture_edges[l]++;
    end
  end

  // Capture gate. A capture edge is allowed under the core reset or scan_en (as the gate latched them in
  // the low phase before the edge), or within capture_limit cclk edges of the fourth lane edge after the
  // lane's last change. A lane reset edge counts as a change even where the count was already 0. The lane
  // state is sampled on falling lane edges, where it is settled.
  int  capture_limit = 3;
  bit  capture_watch = 0;
  int  capture_worst = 0;
  int  capture_checked = 0;
  bit  core_reset_latched;
  bit  scan_latched;

  always @(negedge cclk) begin
    core_reset_latched = dut.core_reset !== 1'b0;
    scan_latched = scan_en !== 1'b0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_capture_watch
    logic [15:0] count_seen;
    bit          reset_seen;
    int          lane_edges = 0;
    int          cclk_edges = 0;

    always @(negedge dut.lclk) begin
      if (reset_seen || lane_counts[l] !== count_seen) begin
        lane_edges = 0;
      end else if (lane_edges < 4) begin
        lane_edges++;
      end
      if (lane_edges < 4) begin
        cclk_edges = 0;
      end
      count_seen = lane_counts[l];
      reset_seen = dut.lane_reset !== 1'b0;
    end

    always @(posedge cclk) begin
      if (lane_edges >= 4 && cclk_edges < 1000) begin
        cclk_edges++;
      end
    end

    always @(posedge dut.u_regs.g_sync_drop[l].capture_clock) begin
      if (capture_watch && !core_reset_latched && !scan_latched) begin
        capture_checked++;
        if (lane_edges >= 4) begin
          if (cclk_edges > capture_worst) begin
            capture_worst = cclk_edges;
          end
          if (cclk_edges > capture_limit) begin
            fail($sformatf("lane %0d: capture edge %0d cclk edges after its change flag's fourth lane edge (limit %0d)",
                           l, cclk_edges, capture_limit));
          end
        end
      end
    end
  end

  task automatic stopped_clock(string label, int lane);
    logic [15:0] held;
    int          edges;
    held = lane_count_now(lane);
    edges = capture_edges[lane];
    read_for(400, lane);
    edges = capture_edges[lane] - edges;
    $display("%s: lane %0d held %h, %0d capture edges in 400 cycles", label, lane, held, edges);
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] value;
      read_drop(l, value);
      if (value !== lane_count_now(l)) begin
        fail($sformatf("%s: DROP_COUNT %0d reads %h, the lane holds %h", label, l, value, lane_count_now(l)));
      end
    end
  endtask

  task automatic case_stop();
    configure();
    set_load(8, 8, 1);
    read_for(2000);
    @(posedge dut.g_lane[0].u_fifo.drop_changed);
    @(posedge lclk_full);
    full_stopped = 1;
    stopped_clock("flag set", 0);
    full_stopped = 0;
    repeat (50) @(posedge cclk);
    set_load(0, 0, 1);
    repeat (400) @(posedge cclk);
    if (dut.drop_changed !== '0) begin
      fail("change flags still set with no traffic");
    end
    full_stopped = 1;
    stopped_clock("flag clear", 0);
    full_stopped = 0;
    wait_locked();
    set_load(8, 8, 1);
    read_for(2000);
  endtask

  // Scan enable raised on quiet lanes: each new gate passes every edge of its clock, the lane counts stand
  // still and the copies follow them
  task automatic case_scan();
    logic [15:0] value;
    int          missed;
    configure();
    set_load(5, 8, 2);
    read_for(2000);
    set_load(0, 0, 1);
    repeat (300) @(posedge cclk);
    #0.2;
    scan_en = 1;
    repeat (2) @(posedge cclk);
    missed = 0;
    repeat (16) begin
      @(posedge cclk);
      #0.05;
      for (int l = 0; l < LANES; l++) begin
        missed += gate_clocks[l][2] !== 1'b1;
      end
      @(posedge dut.lclk);
      #0.05;
      for (int l = 0; l < LANES; l++) begin
        missed += (gate_clocks[l][3] !== 1'b1) + (gate_clocks[l][1] !== 1'b1) + (gate_clocks[l][0] !== 1'b1);
      end
    end
    #0.2;
    scan_en = 0;
    $display("scan_en: %0d edges missed by the 36 new gates in 16 cycles", missed);
    if (missed != 0) begin
      fail($sformatf("scan_en: the new gates missed %0d edges", missed));
    end
    for (int l = 0; l < LANES; l++) begin
      read_drop(l, value);
      if (value !== lane_count_now(l)) begin
        fail($sformatf("scan_en: DROP_COUNT %0d reads %h, the lane holds %h", l, value, lane_count_now(l)));
      end
    end
  endtask

  // Stretches without drops in the lanes of quiet_mask: their capture gates must give no edge, while the
  // other lanes carry the load of set_lanes
  task automatic set_lanes(logic [8:0] mask, int stubs);
    for (int l = 0; l < LANES; l++) begin
      load_low[l] = mask[l] ? stubs : 0;
      load_high[l] = mask[l] ? stubs : 0;
      load_every[l] = 1;
    end
  endtask

  task automatic drain();
    set_load(0, 0, 1);
    repeat (6 * 28 * (half ? 2 : 1) + 200) @(posedge cclk);
  endtask

  task automatic quiet_stretch(string label, longint cycles, logic [8:0] quiet_mask);
    int          edges [LANES];
    logic [15:0] counts [LANES];
    string       line;
    for (int l = 0; l < LANES; l++) begin
      edges[l] = capture_edges[l];
      counts[l] = lane_count_now(l);
    end
    read_for(cycles);
    line = "";
    for (int l = 0; l < LANES; l++) begin
      edges[l] = capture_edges[l] - edges[l];
      line = {line, $sformatf(" %0d", edges[l])};
      if (quiet_mask[l] && lane_count_now(l) !== counts[l]) begin
        fail($sformatf("%s: lane %0d dropped stubs", label, l));
      end
      if (quiet_mask[l] && edges[l] != 0) begin
        fail($sformatf("%s: lane %0d's capture gate gave %0d edges in %0d cycles without a drop", label, l,
                       edges[l], cycles));
      end
      if (!quiet_mask[l] && lane_count_now(l) === counts[l]) begin
        fail($sformatf("%s: lane %0d dropped nothing under load", label, l));
      end
    end
    $display("%s: capture edges in %0d cycles, lanes 0 to 8:%s", label, cycles, line);
  endtask

  task automatic case_quiet();
    logic [31:0] status;
    configure();
    quiet_stretch("full rate, no load", 1000, 9'h1FF);
    set_lanes(9'h01F, 8);
    quiet_stretch("full rate, lanes 0 to 4 loaded", 3000, 9'h1E0);
    drain();
    quiet_stretch("full rate, drained", 1000, 9'h1FF);

    write_register(ADDR_CONTROL, 32'h1);
    do begin
      read_register(ADDR_STATUS, status);
    end while (status[29] !== 1'b1);
    half = 1;
    wait_locked();
    drain();
    quiet_stretch("half rate, no load", 1000, 9'h1FF);
    set_lanes(9'h0FF, 3);
    quiet_stretch("half rate, lanes 0 to 7 loaded", 3000, 9'h100);
    drain();
    quiet_stretch("half rate, drained", 1000, 9'h1FF);
  endtask

  // cclk stops, a lane reset clears every count and its change flag ends, and a core reset then runs
  // with cclk. Only the core reset's own capture can bring the copies to 0.
  task automatic case_late_cclk();
    logic [15:0] earlier [LANES];
    logic [15:0] value;
    int          tries;
    configure();
    set_load(8, 8, 1);
    tries = 0;
    do begin
      read_for(1000);
      tries++;
    end while (tries < 20 && (lane_count_now(0) == 0 || lane_count_now(1) == 0 || lane_count_now(2) == 0
                              || lane_count_now(3) == 0 || lane_count_now(4) == 0 || lane_count_now(5) == 0
                              || lane_count_now(6) == 0 || lane_count_now(7) == 0 || lane_count_now(8) == 0));
    drain();
    for (int l = 0; l < LANES; l++) begin
      read_drop(l, earlier[l]);
      if (earlier[l] === 16'h0) begin
        fail($sformatf("late cclk: lane %0d dropped nothing before cclk stopped", l));
      end
    end

    @(negedge cclk);
    cclk_stopped = 1;
    #5.0;
    rst_lane_n = 0;
    #13.0;
    rst_lane_n = 1;
    #40.0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_count_now(l) !== 16'h0) begin
        fail($sformatf("late cclk: the lane reset left lane %0d at %h", l, lane_count_now(l)));
      end
    end

    rst_core_n = 0;
    core_in_reset = 1;
    #1.0;
    cclk_stopped = 0;
    #13.0;
    rst_core_n = 1;
    wait (dut.core_reset === 1'b0);
    core_in_reset = 0;
    @(posedge cclk);
    for (int l = 0; l < LANES; l++) begin
      read_drop(l, value);
      $display("late cclk: DROP_COUNT %0d reads %h after the core reset (%h before the lane reset)", l, value,
               earlier[l]);
      if (value !== lane_count_now(l)) begin
        fail($sformatf("late cclk: DROP_COUNT %0d reads %h after the core reset, the lane holds %h", l, value,
                       lane_count_now(l)));
      end
    end
    configure();
    set_load(8, 8, 1);
    read_for(2000);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case");
    end
    void'($value$plusargs("age_limit=%d", age_limit));
    void'($value$plusargs("release=%s", release_order));
    void'($value$plusargs("capture_limit=%d", capture_limit));
    power_up();
    check_enables_known("power-up");
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] value;
      read_drop(l, value);
      if (value !== 16'h0) begin
        fail($sformatf("power-up: DROP_COUNT %0d reads %h", l, value));
      end
    end
    case (case_name)
      "traffic": case_traffic();
      "wrap":    case_wrap();
      "resets":  case_resets();
      "rate":    case_rate();
      "stop":    case_stop();
      "scan":    case_scan();
      "quiet":   case_quiet();
      "late_cclk": case_late_cclk();
      "power_up": ;
      default:   $fatal(1, "no case %s", case_name);
    endcase
    check_enables_known("end");

    $display("drop count %s, resets released %s: %0d reads, %0d of a count that had moved on, oldest %0d cclk edges (limit %0d)",
             case_name, release_order, reads, changed_reads, worst_age, age_limit);
    for (int a = 1; a < 64; a++) begin
      if (age_counts[a] > 0) begin
        $display("  answers %0d edges behind the lane: %0d", a, age_counts[a]);
      end
    end
    $display("  change in the request's cycle: %0d old, %0d new answers (%0d with the gate open)",
             same_cycle_old, same_cycle_new, same_cycle_open);
    $display("  change in the cycle before: %0d old, %0d new answers (%0d with the gate open)",
             before_old, before_new, before_open);
    $display("capture gate: %0d edges outside reset and scan, latest %0d cclk edges after a flag's fourth lane edge (limit %0d)",
             capture_checked, capture_worst, capture_limit);
    if (errors == 0) begin
      $display("DROP COUNT PASS %s", case_name);
    end else begin
      $display("DROP COUNT FAIL %s: %0d errors", case_name, errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("DROP COUNT FAIL: time-out");
    $finish;
  end

endmodule
