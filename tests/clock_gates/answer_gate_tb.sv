// The register bridge beside an ungated copy of itself (release 1.1's answer registers on cclk), both fed
// the same accesses and the same answers. In every cycle of an access the answer registers must agree, and
// so must every output of both sides from the resets on. Port 0 is the port's register block as written;
// ports 1 to 7 and the top registers answer after a latency set for each access, from the cycle of the
// select on (0: in the first cycle of the access). Directed parts: unknown inputs before the resets, top
// and port accesses at each latency, back-to-back accesses, ports that drive data outside their
// acknowledge, a time-out with its late acknowledge, core resets at each cycle of an access, and scan_en
// high during accesses; then random accesses. Port 0's read data must be zero outside its acknowledge.
`timescale 1ns / 100fs

module answer_gate_tb;

  localparam int TOP = 8;
  localparam logic [1:0] BUS_IDLE = 2'd0;
  localparam logic [1:0] BUS_ACCESS = 2'd1;

  logic hclk = 0;
  logic clk = 0;

  always #2 hclk = ~hclk;
  always #0.4455 clk = ~clk;

  logic        hresetn = 1'bx;
  logic        rst_core_n = 1'bx;
  logic        rst;
  logic        scan_en = 0;
  logic        request = 1'bx;
  logic        request_write = 1'bx;
  logic [9:0]  request_address = 'x;
  logic [31:0] request_wdata = 'x;
  logic [7:0]  port_ack;
  logic [31:0] port_rdata [8];
  logic        top_ack;
  logic [31:0] top_rdata;

  typedef struct packed {
    logic        refuse;
    logic        response_done;
    logic        response_error;
    logic [31:0] response_rdata;
  } host_t;

  typedef struct packed {
    logic [7:0]  port_select;
    logic        top_select;
    logic        bus_write;
    logic [5:0]  bus_address;
    logic [31:0] bus_wdata;
  } bus_t;

  host_t gated_host;
  host_t ungated_host;
  bus_t  gated_bus;
  bus_t  ungated_bus;

  ssr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_core_n),
    .rst         (rst)
  );

  ssr_reg_bridge u_gated (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_core_n      (rst_core_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .refuse          (gated_host.refuse),
    .response_done   (gated_host.response_done),
    .response_error  (gated_host.response_error),
    .response_rdata  (gated_host.response_rdata),
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .port_select     (gated_bus.port_select),
    .top_select      (gated_bus.top_select),
    .bus_write       (gated_bus.bus_write),
    .bus_address     (gated_bus.bus_address),
    .bus_wdata       (gated_bus.bus_wdata),
    .port_ack        (port_ack),
    .port_rdata      (port_rdata),
    .top_ack         (top_ack),
    .top_rdata       (top_rdata)
  );

  ssr_reg_bridge_ungated u_ungated (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_core_n      (rst_core_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .refuse          (ungated_host.refuse),
    .response_done   (ungated_host.response_done),
    .response_error  (ungated_host.response_error),
    .response_rdata  (ungated_host.response_rdata),
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .port_select     (ungated_bus.port_select),
    .top_select      (ungated_bus.top_select),
    .bus_write       (ungated_bus.bus_write),
    .bus_address     (ungated_bus.bus_address),
    .bus_wdata       (ungated_bus.bus_wdata),
    .port_ack        (port_ack),
    .port_rdata      (port_rdata),
    .top_ack         (top_ack),
    .top_rdata       (top_rdata)
  );

  // Port 0: the port's register block as written, with slowly changing status
  logic [8:0]       lane_locked = '0;
  logic [8:0]       lane_idle = '1;
  logic             mux_on_full = 1;
  logic             mux_on_half = 0;
  logic [8:0][15:0] drop_gray = '0;

  ssr_port_regs u_port_regs (
    .clk             (clk),
    .reset           (rst),
    .scan_en         (scan_en),
    .test_mode       (1'b0),
    .reg_sel         (gated_bus.port_select[0]),
    .reg_write       (gated_bus.bus_write),
    .reg_addr        (gated_bus.bus_address),
    .reg_wdata       (gated_bus.bus_wdata),
    .reg_ack         (port_ack[0]),
    .reg_rdata       (port_rdata[0]),
    .lane_enable     (),
    .mux_half        (),
    .lane_soft_reset (),
    .sector_boundary (),
    .phi0            (),
    .pitch           (),
    .z0              (),
    .r0              (),
    .lane_locked     (lane_locked),
    .lane_idle       (lane_idle),
    .mux_on_full     (mux_on_full),
    .mux_on_half     (mux_on_half),
    .mux_full_saw_half (mux_on_half),
    .mux_half_saw_full (mux_on_full),
    .drop_gray       (drop_gray)
  );

  always @(negedge clk) begin
    if ($urandom_range(99) == 0) begin
      lane_locked = 9'($urandom());
      drop_gray[$urandom_range(8)] = 16'($urandom());
    end
  end

  // Ports 1 to 7 and the top registers: an answer `latency` cycles after the select, read data with the
  // acknowledge of a read; outside it zero, or random data while `loose_data` is set
  int   latency [9];
  int   countdown [9];
  bit   answer_write [9];
  bit   loose_data = 0;
  logic answer_ack [9];
  logic [31:0] answer_data [9];

  initial begin
    foreach (latency[t]) begin
      latency[t] = 2;
      countdown[t] = 0;
      answer_ack[t] = 0;
      answer_data[t] = '0;
    end
  end

  always @(negedge clk) begin
    for (int t = 1; t <= TOP; t++) begin
      logic selected;
      selected = t == TOP ? gated_bus.top_select : gated_bus.port_select[t];
      answer_ack[t] = 0;
      if (rst === 1'b1) begin
        countdown[t] = 0;
      end else if (selected === 1'b1) begin
        answer_write[t] = gated_bus.bus_write;
        if (latency[t] == 0) begin
          answer_ack[t] = 1;
        end else begin
          countdown[t] = latency[t];
        end
      end else if (countdown[t] > 0) begin
        countdown[t]--;
        answer_ack[t] = countdown[t] == 0;
      end
      if (answer_ack[t] && !answer_write[t]) begin
        answer_data[t] = $urandom() | 32'h1;
      end else begin
        answer_data[t] = loose_data ? $urandom() : '0;
      end
    end
  end

  for (genvar p = 1; p < 8; p++) begin : g_port_model
    assign port_ack[p] = answer_ack[p];
    assign port_rdata[p] = answer_data[p];
  end
  assign top_ack = answer_ack[TOP];
  assign top_rdata = answer_data[TOP];

  // Comparison once both resets have acted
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
    if (rst === 1'b1 && hresetn === 1'b1) begin
      reset_seen <= 1;
    end
  end

  int access_cycles = 0;
  int first_cycles = 0;
  int loose_cycles = 0;
  int scan_cycles = 0;
  int reset_cycles = 0;
  logic [1:0] state_before = BUS_IDLE;

  always @(negedge clk) begin
    if (reset_seen) begin
      if (gated_bus !== ungated_bus) begin
        mismatch("register bus", $sformatf("%h, ungated %h", gated_bus, ungated_bus));
      end
      if (u_gated.bus_state === BUS_ACCESS) begin
        access_cycles++;
        first_cycles += state_before === BUS_IDLE;
        loose_cycles += loose_data;
        scan_cycles += scan_en;
        for (int p = 0; p < 8; p++) begin
          if (u_gated.answer_rdata[p] !== u_ungated.answer_rdata[p]) begin
            mismatch("answer in an access", $sformatf("port %0d: %h, ungated %h (%s cycle of the access)", p,
                               u_gated.answer_rdata[p], u_ungated.answer_rdata[p],
                               state_before === BUS_IDLE ? "first" : "a later"));
          end
        end
      end
      if (u_gated.bus_state !== BUS_IDLE && rst === 1'b1) begin
        reset_cycles++;
      end
      if (port_ack[0] !== 1'b1 && port_rdata[0] !== '0) begin
        mismatch("port read data", $sformatf("port 0 drives %h outside its acknowledge", port_rdata[0]));
      end
    end
    state_before = u_gated.bus_state;
  end

  always @(negedge hclk) begin
    if (reset_seen && gated_host !== ungated_host) begin
      mismatch("host side", $sformatf("%h, ungated %h", gated_host, ungated_host));
    end
  end

  // Accesses from the hclk side, as the AHB slave makes them: a one-cycle request, then the wait for the
  // response
  int accesses = 0;
  int done = 0;
  int errors = 0;
  int time_outs = 0;
  int top_accesses = 0;
  int first_cycle_answers = 0;
  int top_first_cycle_answers = 0;
  int back_to_back = 0;
  int late_acknowledges = 0;
  int resets_in_access = 0;

  task automatic access(int target, int answer_latency, bit write, int gap);
    int waited = 0;
    repeat (gap) @(negedge hclk);
    while (gated_host.refuse !== 1'b0 && waited < 400) begin
      @(negedge hclk);
      waited++;
    end
    if (gated_host.refuse !== 1'b0) begin
      mismatch("refused", "the bridge refuses for 400 hclk cycles");
      return;
    end
    latency[target] = answer_latency;
    request = 1;
    request_write = write;
    request_address = target == TOP ? {4'b0000, 6'($urandom_range(7))} : {1'b1, 3'(target), 6'($urandom_range(22))};
    request_wdata = $urandom();
    accesses++;
    top_accesses += target == TOP;
    first_cycle_answers += answer_latency == 0 && target != 0;
    top_first_cycle_answers += answer_latency == 0 && target == TOP;
    back_to_back += gap == 0;
    @(negedge hclk);
    request = 0;
    waited = 0;
    while (gated_host.response_done !== 1'b1 && gated_host.response_error !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end
    if (gated_host.response_done === 1'b1) begin
      done++;
    end else if (gated_host.response_error === 1'b1) begin
      errors++;
      time_outs += u_gated.expired === 1'b1;
    end else begin
      mismatch("no response", "none within 200 hclk cycles");
    end
  endtask

  // A core reset while an access to the target is under way, the given number of cclk cycles after the
  // access starts on the cclk side
  task automatic reset_in_access(int target, int after);
    fork
      access(target, 3, 0, 0);
      begin
        @(negedge clk iff u_gated.bus_state === BUS_ACCESS);
        repeat (after) @(negedge clk);
        resets_in_access += u_gated.bus_state !== BUS_IDLE;
        rst_core_n = 0;
        repeat (2) @(negedge hclk);
        rst_core_n = 1;
      end
    join
    // Until the hclk side sees the core running again
    repeat (6) @(negedge hclk);
  endtask

  initial begin
    int seed;
    // The simulator's own seed unless one is given here
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Unknown inputs, then both resets
    repeat (4) @(negedge hclk);
    request = 0;
    hresetn = 0;
    rst_core_n = 0;
    repeat (4) @(negedge hclk);
    hresetn = 1;
    rst_core_n = 1;
    repeat (6) @(negedge hclk);

    // Top and port reads and writes at each latency
    for (int answer_latency = 0; answer_latency < 4; answer_latency++) begin
      access(TOP, answer_latency, 0, 1);
      access(TOP, answer_latency, 1, 1);
      for (int p = 1; p < 8; p++) begin
        access(p, answer_latency, 0, 1);
      end
    end
    access(0, 2, 0, 1);
    access(0, 2, 1, 1);
    access(0, 2, 0, 0);

    // Back to back
    for (int n = 0; n < 24; n++) begin
      access(n % 9, n % 4, n % 5 == 0, 0);
    end

    // Ports that drive data outside their acknowledge
    loose_data = 1;
    for (int answer_latency = 0; answer_latency < 4; answer_latency++) begin
      access(TOP, answer_latency, 0, 0);
      for (int p = 0; p < 8; p++) begin
        access(p, answer_latency, 0, 0);
      end
    end
    loose_data = 0;

    // A time-out, and the late acknowledge behind it, which must not end the next access
    access(3, 400, 0, 1);
    fork
      begin
        @(negedge hclk iff u_gated.bus_state === 2'd2);
        late_acknowledges++;
      end
      access(5, 2, 0, 0);
    join
    access(TOP, 2, 0, 0);

    // Core resets at each cycle of an access
    for (int after = 0; after < 8; after++) begin
      reset_in_access(after % 2 ? TOP : 1 + after % 7, after);
    end
    access(0, 2, 0, 1);

    // scan_en high during accesses
    scan_en = 1;
    for (int n = 0; n < 6; n++) begin
      access(n % 2 ? TOP : 2, n % 4, 0, 0);
    end
    scan_en = 0;

    // Random accesses, with loose data, core resets and scan_en now and then
    for (int n = 0; n < 400; n++) begin
      loose_data = $urandom_range(3) == 0;
      scan_en = $urandom_range(19) == 0;
      if ($urandom_range(49) == 0) begin
        reset_in_access($urandom_range(TOP), $urandom_range(6));
      end else begin
        access($urandom_range(TOP), $urandom_range(4), $urandom_range(3) == 0, $urandom_range(1) ? 0 : $urandom_range(5));
      end
    end
    loose_data = 0;
    scan_en = 0;
    repeat (10) @(negedge hclk);

    $display("answer gate: %0d accesses (%0d to the top, %0d back to back), %0d done, %0d errors (%0d time-outs, %0d late acknowledges), %0d answered in the first cycle of the access (%0d by the top), %0d core resets in an access (%0d cycles); %0d access cycles compared, %0d of them first cycles, %0d with data outside an acknowledge, %0d with scan_en high",
             accesses, top_accesses, back_to_back, done, errors, time_outs, late_acknowledges, first_cycle_answers,
             top_first_cycle_answers, resets_in_access, reset_cycles, access_cycles, first_cycles, loose_cycles,
             scan_cycles);
    if (accesses < 400 || top_accesses < 40 || back_to_back < 100 || first_cycle_answers < 50
        || top_first_cycle_answers < 10 || time_outs < 1 || late_acknowledges < 1 || resets_in_access < 8
        || first_cycles < 300 || loose_cycles < 100 || scan_cycles < 10) begin
      mismatches++;
      $error("the run missed one of its cases");
    end
    if (mismatches > 0) begin
      $display("ANSWER GATE FAIL: %0d mismatches", mismatches);
      $fatal(1, "gated answers differ from the ungated copy");
    end
    $display("ANSWER GATE PASS");
    $finish;
  end

endmodule
