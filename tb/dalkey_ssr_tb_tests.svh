// Runs of the top-level testbench, included inside dalkey_ssr_tb

  task automatic light_traffic(int first = 0, int last = ALL_LANES - 1);
    for (int i = first; i <= last; i++) begin
      configure_lane(i, 1 + i % 3, 0, 1, (i % LANES) < 5 ? 0 : 1);
    end
  endtask

  function automatic ssr_plan make_plan(int count = -1, int fault = FAULT_NONE, int step = 1);
    ssr_plan plan;
    plan = new(count, fault, step);
    return plan;
  endfunction

  task automatic poll_port_status(int p, logic [31:0] mask, logic [31:0] expected, int limit);
    logic [31:0] status;
    longint start;
    lane_clocks_paused = 0;
    start = cycle;
    forever begin
      reg_read(port_base(p) + PORT_STATUS_OFFSET, status);
      if ((status & mask) == expected) begin
        break;
      end
      if (cycle > start + limit) begin
        fail($sformatf("port %0d: STATUS %08h never shows %08h under mask %08h", p, status, expected, mask));
        break;
      end
    end
  endtask

  // Sustained full-rate load on every lane
  task automatic test_workload();
    longint first;
    longint last;
    bring_up();
    configure_all();
    align_now();

    // Eight stubs in every bin, so the cut to six is exact
    for (int i = 0; i < ALL_LANES; i++) begin
      int l;
      l = i % LANES;
      lane_slack[i] = 60;
      if (l < 4) begin
        configure_lane(i, 1 + i % 3, 2, 2, 0);
      end else if (l < 8) begin
        configure_lane(i, 1 + i % 3, 2, 2, 1);
      end else begin
        configure_lane(i, 1 + i % 3, 0, 0, -1);
      end
    end
    figure_tracking = 1;
    start_lanes();
    wait_crossings(14);

    // Three stubs a lane and crossing
    for (int i = 0; i < ALL_LANES; i++) begin
      int l;
      l = i % LANES;
      configure_lane(i, 1 + i % 3, 3, 3, l < 4 ? 0 : (l < 8 ? 1 : -1));
    end
    wait_crossings(30);
    figure_tracking = 0;
    drain();

    first = -1;
    last = longint'(1) << 40;
    for (int i = 0; i < ALL_LANES; i++) begin
      if (figure_first[i] > first) first = figure_first[i];
      if (figure_last[i] < last) last = figure_last[i];
    end
    model.figure_first = first;
    model.figure_last = last;
    checkpoint();
    if (model.figure_packets < 2 * 30) begin
      fail($sformatf("only %0d packets under full load", model.figure_packets));
    end
    $display("FIGURE sector_stubs_per_crossing %0d", model.figure_min);
    $display("workload: %0d packets of crossings %0d to %0d, fewest stubs in a packet %0d", model.figure_packets,
             first, last, model.figure_min);
  endtask

  // The shortest power-up reset, then each reset alone in mid-traffic, with an
  // access right after each
  task automatic test_resets();
    longint start;
    longint stop;
    longint pin;
    logic [31:0] data;
    bit error;
    int waits;
    bit aligned;
    int crossing;
    power_up();
    configure_all();
    align_now();
    light_traffic();
    start_lanes();
    wait_crossings(6);

    // rst_lane_n
    @(negedge cclk);
    rst_lane_n = 0;
    start = cycle;
    wait_cycles(30);
    @(negedge hclk);
    rst_lane_n = 1;
    stop = cycle;
    ahb_transfer(0, ID_ADDRESS, 32'h0, 3'b010, 1, data, error, waits);
    if (error || data != ID_VALUE) begin
      fail($sformatf("first access after rst_lane_n: error %0d, data %08h", error, data));
    end
    model.lane_reset(-1, start, stop);
    for (int p = 0; p < PORTS; p++) begin
      clear_drop(p);
    end
    wait_crossings(8);

    // Port 7 carries no stubs from here on but one planned frame, so that its
    // asynchronous FIFO holds a known write position at the core reset
    for (int i = 7 * LANES; i < ALL_LANES; i++) begin
      configure_lane(i, 1 + i % 3, 0, 0, -1);
    end

    // Lane soft reset of each port in turn, the others under traffic. A write
    // to another register of the port must leave the soft reset set.
    for (int p = 0; p < PORTS; p++) begin
      longint held_from;
      longint held_until;
      start = cycle;
      reg_write(port_base(p) + CONTROL_OFFSET, 32'h2);
      held_from = cycle;
      reg_write(port_base(p) + LANE_ENABLE_OFFSET, {23'd0, port_enable[p]});
      expect_read(port_base(p) + CONTROL_OFFSET, 32'h2);
      poll_port_status(p, 32'h0000_01FF, 32'h0, 200);
      held_until = cycle;
      reg_write(port_base(p) + CONTROL_OFFSET, 32'h0);
      stop = cycle;
      ahb_transfer(0, port_base(p) + CONTROL_OFFSET, 32'h0, 3'b010, 1, data, error, waits);
      if (error || data[1:0] != 2'b00) begin
        fail($sformatf("first access after the soft reset of port %0d: error %0d, CONTROL %08h", p, error, data));
      end
      model.lane_reset(p, start, stop, held_from, held_until);
      clear_drop(p);
    end

    // Three stubs through port 7 after its lanes lock again
    for (int f = 0; f < 4; f++) begin
      lane_plans[7 * LANES].push_back(make_plan(0));
    end
    lane_plans[7 * LANES].push_back(make_plan(3));
    wait_crossings(8);
    stop_lanes(7 * LANES, ALL_LANES - 1);
    wait_crossings(2);

    // rst_core_n
    @(negedge cclk);
    rst_core_n = 0;
    core_reset_cycle = cycle;
    start = cycle;
    wait_cycles(24);
    ahb_transfer(1, ORBIT_OFFSET_ADDRESS, 32'h77, 3'b010, 0, data, error, waits);
    if (!error) begin
      fail("a write while rst_core_n is low ends with OKAY");
    end
    wait_cycles(16);
    @(negedge hclk);
    rst_core_n = 1;
    stop = cycle;
    model.core_reset(start, stop);
    clear_core_counters();
    ahb_transfer(0, ORBIT_OFFSET_ADDRESS, 32'h0, 3'b010, 1, data, error, waits);
    if (!error && data != 0) begin
      fail($sformatf("ORBIT_OFFSET reads %08h right after rst_core_n", data));
    end
    wait_core_ready();
    expect_read(ORBIT_OFFSET_ADDRESS, 32'h0);
    expect_read(STATUS_ADDRESS, 32'h0, 32'h1);
    expect_read(port_base(0) + LANE_ENABLE_OFFSET, 32'h0);
    expect_read(port_base(5) + BOUNDARY_OFFSET, 32'h800);
    for (int p = 0; p < PORTS; p++) begin
      port_enable[p] = 0;
    end

    // Port 7's lanes were quiet and are now disabled, and its asynchronous
    // FIFO was emptied by the reset of its read side: no stub can arrive
    wait_cycles(40);
    expect_read(LATE_ADDRESS + 16'(4 * 7), 32'h0);

    // Stubs before the first bc0 are late
    configure_all();
    light_traffic(7 * LANES, ALL_LANES - 1);
    start_lanes(7 * LANES, ALL_LANES - 1);
    wait_crossings(4);

    // Align so that the lanes' crossing numbers carry on
    pin = model.next_boundary(cycle + 200) - BC0_SEEN_DELAY;
    crossing = model.projected_crossing(pin + BC0_SEEN_DELAY);
    set_orbit_offset(crossing);
    bc0_at(pin, aligned);
    if (!aligned) begin
      fail("bc0 after rst_core_n did not align the model");
    end
    wait_crossings(10);
    check_top_status();

    // hresetn in the data phase of a write
    @(negedge hclk);
    hsel = 1;
    haddr = ORBIT_OFFSET_ADDRESS;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'b010;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = crossing;
    @(negedge hclk);
    hresetn = 0;
    repeat (4) @(negedge hclk);
    hresetn = 1;
    model.set_orbit_offset(cycle, 5);
    ahb_transfer(1, ORBIT_OFFSET_ADDRESS, 32'h5, 3'b010, 1, data, error, waits);
    if (error) begin
      fail("first write after hresetn ends with ERROR");
    end
    ahb_transfer(0, ORBIT_OFFSET_ADDRESS, 32'h0, 3'b010, 1, data, error, waits);
    if (error || data != 32'h5) begin
      fail($sformatf("read after hresetn: error %0d, ORBIT_OFFSET %08h, expected 5", error, data));
    end
    wait_crossings(6);
    drain();
    checkpoint();
  endtask

  // One port changes rate under traffic while the others run
  task automatic test_rate_switch();
    bring_up();
    configure_all();
    align_now();
    for (int i = 0; i < ALL_LANES; i++) begin
      int l;
      l = i % LANES;
      configure_lane(i, 1 + i % 3, 0, 2, l < 4 ? 0 : (l < 8 ? 1 : -1));
      if (l == 8) begin
        lane_count_high[i] = 1;
      end
    end
    start_lanes();
    wait_crossings(5);

    stop_lanes(5 * LANES, 6 * LANES - 1);
    wait_crossings(2);
    switch_rate(5, 1);
    for (int i = 5 * LANES; i < 6 * LANES; i++) begin
      configure_lane(i, 1 + i % 3, 0, 1, -1);
    end
    start_lanes(5 * LANES, 6 * LANES - 1);
    wait_crossings(10);

    stop_lanes(5 * LANES, 6 * LANES - 1);
    wait_crossings(2);
    switch_rate(5, 0);
    start_lanes(5 * LANES, 6 * LANES - 1);
    wait_crossings(8);

    // Rate writes without the lane soft reset while port 5's lanes send. Its
    // stubs during the switch may be lost, but every stub that leaves must be
    // one that a lane was sent, formatted as it was sent.
    for (int k = 0; k < 2; k++) begin
      bit     half;
      longint start;
      half = k == 0;
      start = cycle;
      reg_write(port_base(5) + CONTROL_OFFSET, {30'd0, 1'b0, half});
      poll_port_status(5, 32'h3000_0000, half ? 32'h2000_0000 : 32'h1000_0000, 1200);
      port_half[5] = half;
      model.lane_reset(5, start, cycle);
      wait_crossings(6);
    end
    drain();
    checkpoint();
  endtask

  // Every port at half rate, lanes at full frame capacity in turn
  task automatic test_half_rate();
    bring_up();
    configure_all();
    for (int p = 0; p < PORTS; p++) begin
      switch_rate(p, 1);
    end
    align_now();
    for (int i = 0; i < ALL_LANES; i++) begin
      configure_lane(i, 1 + i % 3, 3, 3, -1);
      lane_every[i] = 3;
      lane_frames_sent[i] = i % 3;
      lane_slack[i] = 30;
    end
    start_lanes();
    wait_crossings(24);
    drain();
    checkpoint();
  endtask

  // bc0 jitter, a candidate and a re-alignment by two agreeing pulses. The
  // pulses one cycle off count are placed by moving ORBIT_OFFSET, so that
  // only the re-alignment has to wait for an orbit. The re-aligning pulse is
  // seen in cycle 0 of a crossing of the old count, where a close is due: that
  // cycle already belongs to the new count, so the close must not happen.
  task automatic test_bc0_align();
    longint candidate;
    longint pin;
    bit aligned;
    int target;
    bring_up();
    configure_all();
    set_orbit_offset(100);
    align_now();
    light_traffic();
    start_lanes();
    wait_crossings(6);

    // A cycle late, then a cycle early: on count
    for (int k = 0; k < 2; k++) begin
      target = wrap(model.crossing_now(cycle) + 6, CROSSINGS);
      set_orbit_offset(target);
      pin = model.next_crossing_start(cycle + 40, target) - BC0_SEEN_DELAY + (k == 0 ? 1 : -1);
      bc0_at(pin, aligned);
      if (aligned) begin
        fail($sformatf("model re-aligned on a pulse one cycle %s", k == 0 ? "late" : "early"));
      end
      wait_crossings(4);
    end

    // A candidate ten crossings off count, in cycle 1 of a crossing
    candidate = cycle_at_phase(1) + 10 * CYCLES_PER_CROSSING - BC0_SEEN_DELAY;
    bc0_at(candidate, aligned);
    if (aligned) begin
      fail("model re-aligned on a single candidate");
    end
    wait_crossings(8);
    drain();

    // One orbit after the candidate, a cycle early: re-alignment in cycle 0
    // of the old count, while the packets of the last close go out
    slow_clocks_paused = 1;
    wait_until(candidate + ORBIT_CYCLES - 14 * CYCLES_PER_CROSSING);
    slow_clocks_paused = 0;
    start_lanes();
    bc0_at(candidate + ORBIT_CYCLES - 1, aligned);
    if (!aligned) begin
      fail("model did not re-align on the second pulse");
    end
    wait_crossings(2);

    // The lanes follow the new count
    stop_lanes();
    wait_crossings(6);
    start_lanes();
    wait_crossings(10);
    check_top_status();
    drain();
    checkpoint();
  endtask

  // Counter through 3563 to 0 with traffic
  task automatic test_orbit_wrap();
    bring_up();
    configure_all();
    set_orbit_offset(3548);
    align_now();
    for (int i = 0; i < ALL_LANES; i++) begin
      int p;
      int l;
      p = i / LANES;
      l = i % LANES;
      if (p < 6) begin
        configure_lane(i, l % 8, 0, 1, -1);
      end else if (p == 6) begin
        configure_lane(i, l < 4 ? -2 : 10, 0, 1, -1);
      end else begin
        configure_lane(i, 4, 1, 2, l < 5 ? 0 : 1);
      end
    end
    start_lanes();
    wait_crossings(8);
    check_top_status();
    wait_crossings(12);
    check_top_status();
    wait_crossings(10);
    drain();
    checkpoint();
  endtask

  // Lanes at every latency, late, early and overflowing stubs
  task automatic test_age_window();
    int late_lanes [LANES] = '{9, 10, 12, 50, 1000, 1780, 1781, 1782, 1790};
    int early_lanes [LANES] = '{-1, -2, -3, -10, -100, -1000, -1781, -1782, -1783};
    bring_up();
    configure_all();
    align_now();
    for (int i = 0; i < ALL_LANES; i++) begin
      int p;
      int l;
      p = i / LANES;
      l = i % LANES;
      lane_slack[i] = 20;
      case (p)
        4: configure_lane(i, late_lanes[l], 1, 2, -1);
        5: configure_lane(i, early_lanes[l], 1, 2, -1);
        6: begin
          configure_lane(i, 8, 2, 3, -1);
          lane_phase[i] = 3 * l;
        end
        7: begin
          if (l < 4) begin
            configure_lane(i, 2, 4, 4, 0);
          end else begin
            configure_lane(i, 2, 1, 1, 1);
          end
        end
        default: configure_lane(i, l, 1, 2, -1);
      endcase
    end
    start_lanes();
    wait_crossings(20);
    drain();
    checkpoint();
  endtask

  // Bursts of six stubs on all nine lanes of every port, so that every lane
  // FIFO holds a backlog, then beyond on two ports, and a long overload on
  // port 0 that drops more than 128 stubs on one lane
  task automatic test_lane_burst();
    int burst_ports [2] = '{2, 6};
    int long_frames = 36;
    int lane_fifo_depth = 8;
    int drops;
    int least;
    logic [31:0] data;
    bring_up();
    configure_all();
    align_now();
    for (int i = 0; i < ALL_LANES; i++) begin
      int l;
      l = i % LANES;
      configure_lane(i, l % 8, 0, 0, -1);
      lane_phase[i] = 5;
      for (int f = 0; f < 4; f++) begin
        lane_plans[i].push_back(make_plan(0));
      end
      for (int b = 0; b < 3; b++) begin
        ssr_plan plan;
        plan = new(6);
        plan.sectors = '{0, 0, 0, 1, 1, 1};
        lane_plans[i].push_back(plan);
        for (int f = 0; f < 3; f++) begin
          lane_plans[i].push_back(make_plan(0));
        end
      end
    end
    start_lanes();
    wait_crossings(18);

    // Eight stubs a frame for four frames: more than the merge can take
    foreach (burst_ports[k]) begin
      for (int l = 0; l < LANES; l++) begin
        int i;
        i = burst_ports[k] * LANES + l;
        lane_may_drop[i] = 1;
        lane_slack[i] = 150;
        for (int f = 0; f < 4; f++) begin
          lane_plans[i].push_back(make_plan(8));
        end
      end
    end

    // Eight stubs a frame on every lane of port 0 for many frames. While all
    // nine lane FIFOs hold a backlog, the round-robin merge serves each lane
    // once in nine cycles, so lane 7 passes at most a ninth of the cycles
    // plus what its FIFO holds and what it got before the backlog formed,
    // and must drop the rest. The margin for the last two is two FIFO depths
    // and one round.
    for (int l = 0; l < LANES; l++) begin
      lane_may_drop[l] = 1;
      lane_slack[l] = 150;
      for (int f = 0; f < long_frames; f++) begin
        lane_plans[l].push_back(make_plan(8));
      end
    end
    wait_crossings(long_frames + 6);
    drain();
    reg_read(port_base(0) + DROP_OFFSET + 16'(4 * 7), data);
    drops = int'(data[15:0] - seen_drop[7]);
    least = FULL_CAPACITY * long_frames - (FULL_WORDS * long_frames + LANES - 1) / LANES - 2 * lane_fifo_depth
          - LANES;
    if (drops < least) begin
      fail($sformatf("port 0 lane 7: DROP_COUNT counts %0d stubs, at least %0d expected", drops, least));
    end
    $display("lane_burst: port 0 lane 7 dropped %0d of %0d stubs (at least %0d)", drops,
             FULL_CAPACITY * long_frames, least);

    foreach (burst_ports[k]) begin
      drops = 0;
      for (int l = 0; l < LANES; l++) begin
        reg_read(port_base(burst_ports[k]) + DROP_OFFSET + 16'(4 * l), data);
        drops += int'(data[15:0] - seen_drop[burst_ports[k] * LANES + l]);
      end
      if (drops == 0) begin
        fail($sformatf("port %0d: no stub dropped at full lane FIFOs", burst_ports[k]));
      end
      $display("lane_burst: port %0d dropped %0d stubs at full lane FIFOs", burst_ports[k], drops);
    end
    checkpoint();
  endtask

  // 28 stubs a frame on every port with the word clocks 200 ppm fast
  task automatic test_merge_saturate();
    int sent_before;
    bring_up();
    configure_all();
    align_now();
    for (int i = 0; i < ALL_LANES; i++) begin
      int l;
      l = i % LANES;
      configure_lane(i, 1 + i % 3, l < 8 ? 3 : 4, l < 8 ? 3 : 4, l < 4 ? 0 : (l < 8 ? 1 : -1));
      lane_slack[i] = 90;
    end
    sent_before = model.stub_count;
    start_lanes();
    wait_crossings(60);
    drain();
    $display("merge_saturate: %0d stubs sent over 60 crossings on 8 ports", model.stub_count - sent_before);
    checkpoint();
  endtask

  // Error responses, a time-out and the late acknowledge behind it
  task automatic test_ahb_errors();
    logic [15:0] bad_addresses [$] = '{16'h0100, 16'h4000, 16'h7FFC, 16'h8800, 16'hC000, 16'hFFFC,
                                       16'h0005, 16'h0006, 16'h8002, 16'h8103};
    logic [2:0]  bad_sizes [$] = '{3'b000, 3'b001, 3'b011};
    logic [31:0] data;
    logic [31:0] orbit;
    bit error;
    int waits;
    bring_up();
    configure_all();

    // Reset values, read-only and unlisted registers
    expect_read(ORBIT_OFFSET_ADDRESS, 32'h0);
    expect_read(STATUS_ADDRESS, 32'h0, 32'h1);
    expect_read(REALIGN_ADDRESS, 32'h0);
    reg_write(ID_ADDRESS, 32'h1234_5678);
    expect_read(ID_ADDRESS, ID_VALUE);
    reg_write(REALIGN_ADDRESS, 32'h55);
    expect_read(REALIGN_ADDRESS, 32'h0);
    reg_write(16'h00FC, 32'hFFFF_FFFF);
    expect_read(16'h00FC, 32'h0);
    reg_write(port_base(7) + 16'h00FC, 32'hFFFF_FFFF);
    expect_read(port_base(7) + 16'h00FC, 32'h0);
    expect_read(port_base(7) + 16'h007C, 32'h0);
    reg_write(port_base(2) + DROP_OFFSET, 32'h1);
    expect_read(port_base(2) + DROP_OFFSET, 32'h0);

    // ERROR at once, with no effect
    set_orbit_offset(12);
    foreach (bad_addresses[k]) begin
      ahb_transfer(1, bad_addresses[k], 32'h0000_0ABC, 3'b010, 0, data, error, waits);
      if (!error || waits > 1) begin
        fail($sformatf("write to %04h: error %0d after %0d wait cycles", bad_addresses[k], error, waits));
      end
      ahb_transfer(0, bad_addresses[k], 32'h0, 3'b010, 0, data, error, waits);
      if (!error || waits > 1) begin
        fail($sformatf("read of %04h: error %0d after %0d wait cycles", bad_addresses[k], error, waits));
      end
    end
    foreach (bad_sizes[k]) begin
      ahb_transfer(1, ORBIT_OFFSET_ADDRESS, 32'h0000_0ABC, bad_sizes[k], 0, data, error, waits);
      if (!error || waits > 1) begin
        fail($sformatf("write of size %0d: error %0d after %0d wait cycles", bad_sizes[k], error, waits));
      end
      ahb_transfer(0, ORBIT_OFFSET_ADDRESS, 32'h0, bad_sizes[k], 0, data, error, waits);
      if (!error || waits > 1) begin
        fail($sformatf("read of size %0d: error %0d after %0d wait cycles", bad_sizes[k], error, waits));
      end
    end
    expect_read(ORBIT_OFFSET_ADDRESS, 32'd12);

    // A lane constant to read back, and a boundary to write
    set_enables(0, 9'h000);
    poll_port_status(0, 32'h01FF_0000, 32'h01FF_0000, 2000);
    lane_const0[0] = 32'h00AB_0123;
    write_lane_constants(0);
    orbit = 12;

    for (int k = 0; k < 8; k++) begin
      int gap;
      bit next_write;
      logic [11:0] boundary;
      gap = k / 2;
      next_write = k % 2;

      // Time-out with cclk stopped
      @(negedge cclk);
      cclk_paused = 1;
      ahb_transfer(1, ORBIT_OFFSET_ADDRESS, 32'h100 + k, 3'b010, 0, data, error, waits);
      if (!error || waits < 62 || waits > 80) begin
        fail($sformatf("access with cclk stopped: error %0d after %0d wait cycles", error, waits));
      end
      ahb_transfer(0, ID_ADDRESS, 32'h0, 3'b010, 0, data, error, waits);
      if (!error || waits > 1) begin
        fail($sformatf("access behind a time-out: error %0d after %0d wait cycles", error, waits));
      end

      // cclk runs again: the late acknowledge must not finish the next access
      cclk_paused = 0;
      repeat (gap) @(negedge hclk);
      boundary = 12'h100 + 12'(k);
      if (next_write) begin
        ahb_transfer(1, port_base(0) + BOUNDARY_OFFSET, {20'd0, boundary}, 3'b010, 1, data, error, waits);
        if (!error) begin
          port_boundary[0] = boundary;
        end
      end else begin
        ahb_transfer(0, port_base(0), 32'h0, 3'b010, 1, data, error, waits);
        if (!error && data != lane_const0[0]) begin
          fail($sformatf("read after a time-out returns %08h, expected LANE_CONST0 %08h", data, lane_const0[0]));
        end
      end
      wait_core_ready();
      expect_read(port_base(0) + BOUNDARY_OFFSET, {20'd0, port_boundary[0]});
      reg_read(ORBIT_OFFSET_ADDRESS, data);
      if (data != orbit && data != 32'h100 + k) begin
        fail($sformatf("ORBIT_OFFSET reads %08h after a timed-out write of %03h", data, 32'h100 + k));
      end
      orbit = data;
    end

    // hresetn while cclk stands still after a read whose acknowledge may
    // still be up. With cclk stopped no access can be carried out, so none
    // may end with OKAY, and no write may be reported done and lost. The
    // lanes are quiet here, so their clocks rest.
    lane_clocks_paused = 1;
    for (int k = 0; k < 6; k++) begin
      bit          write;
      logic [31:0] value;
      write = k % 2;
      value = 32'h200 + k;
      fork
        begin
          ahb_transfer(0, port_base(0) + BOUNDARY_OFFSET, 32'h0, 3'b010, 0, data, error, waits);
        end
        begin
          repeat (6 + k / 2) @(negedge hclk);
          cclk_paused = 1;
        end
      join
      @(negedge hclk);
      hresetn = 0;
      repeat (2) @(negedge hclk);
      hresetn = 1;
      ahb_transfer(write, ORBIT_OFFSET_ADDRESS, value, 3'b010, 1, data, error, waits);
      if (!error) begin
        fail($sformatf("%s of ORBIT_OFFSET after hresetn ends with OKAY (data %08h) while cclk stands still",
                       write ? "write" : "read", data));
      end
      cclk_paused = 0;
      wait_core_ready();
      reg_read(ORBIT_OFFSET_ADDRESS, data);
      if (data != orbit && !(write && data == value)) begin
        fail($sformatf("ORBIT_OFFSET reads %08h after hresetn, expected %08h", data, orbit));
      end
      orbit = data;
      expect_read(port_base(0) + BOUNDARY_OFFSET, {20'd0, port_boundary[0]});
    end
    set_orbit_offset(0);
    checkpoint();
  endtask

  // Lane constants, formatting on every chip, and the sector boundary
  task automatic test_constants();
    logic [31:0] new_const0;
    logic [31:0] new_const1;
    bring_up();
    lane_const0[13] = {8'd0, 8'd255, 4'd0, 12'd4000};
    lane_const1[13] = {16'd0, 8'd250, 1'b0, 7'd13};
    lane_const0[11] = {8'd0, 8'd128, 4'd0, 12'h300 - 12'd100};
    port_boundary[1] = 12'h300;
    configure_all();
    align_now();
    light_traffic();

    // Every chip of one module, three strips each
    configure_lane(13, 2, 0, 0, -1);
    for (int f = 0; f < 3; f++) begin
      lane_plans[13].push_back(make_plan(0));
    end
    for (int f = 0; f < 3; f++) begin
      ssr_plan plan;
      plan = new();
      for (int chip = 0; chip < 8; chip++) begin
        lane_stub_t s;
        s.chip = 3'(chip);
        s.strip = f == 0 ? 8'd0 : (f == 1 ? 8'd127 : 8'd253);
        s.bend = 4'(chip + f);
        s.z = 4'(15 - chip);
        s.spare = 5'd0;
        plan.stubs.push_back(s);
      end
      lane_plans[13].push_back(plan);
    end

    // Positions around the sector boundary of port 1
    configure_lane(11, 3, 0, 0, -1);
    for (int f = 0; f < 3; f++) begin
      lane_plans[11].push_back(make_plan(0));
    end
    begin
      ssr_plan plan;
      plan = new();
      for (int k = 0; k < 5; k++) begin
        lane_stub_t s;
        s.chip = 3'd0;
        s.strip = 8'(98 + k);
        s.bend = 4'(k);
        s.z = 4'd1;
        s.spare = 5'd0;
        plan.stubs.push_back(s);
      end
      lane_plans[11].push_back(plan);
    end
    start_lanes();
    wait_crossings(8);

    // Writes while the lane is enabled are ignored
    configure_lane(13, 2, 1, 2, -1);
    new_const0 = {8'd0, 8'd150, 4'd0, 12'd77};
    new_const1 = {16'd0, 8'd3, 1'b0, 7'd13};
    reg_write(port_base(1) + 16'd32, new_const0);
    expect_read(port_base(1) + 16'd32, lane_const0[13]);
    reg_write(port_base(1) + BOUNDARY_OFFSET, 32'h555);
    expect_read(port_base(1) + BOUNDARY_OFFSET, 32'h300);
    wait_crossings(3);

    // Disable, wait for idle, write, enable
    set_enables(1, 9'h1EF);
    poll_port_status(1, 32'h0010_0000, 32'h0010_0000, 2000);
    lane_const0[13] = new_const0;
    lane_const1[13] = new_const1;
    write_lane_constants(13);
    expect_read(port_base(1) + 16'd32, new_const0);
    expect_read(port_base(1) + 16'd36, new_const1);
    set_enables(1, 9'h1FF);
    wait_crossings(6);

    // A new boundary with the whole port idle
    set_enables(1, 9'h000);
    poll_port_status(1, 32'h01FF_0000, 32'h01FF_0000, 2000);
    port_boundary[1] = 12'h900;
    reg_write(port_base(1) + BOUNDARY_OFFSET, 32'h900);
    expect_read(port_base(1) + BOUNDARY_OFFSET, 32'h900);
    set_enables(1, 9'h1FF);
    wait_crossings(6);
    drain();
    checkpoint();
  endtask

  // Alignment, lock, bad frames and full frames at both rates
  task automatic test_lane_frames();
    logic [31:0] status;
    longint start;
    int faults [LANES] = '{FAULT_CHECK, FAULT_SYNC, FAULT_RANGE, FAULT_COUNT, FAULT_NUMBER,
                           FAULT_CHECK, FAULT_NUMBER, FAULT_SYNC, FAULT_COUNT};
    int runs [LANES] = '{3, 3, 3, 3, 3, 4, 4, 2, 4};
    bring_up();
    configure_all();
    switch_rate(5, 1);
    align_now();
    light_traffic();
    for (int i = 0; i < ALL_LANES; i++) begin
      lane_sector[i] = -1;
    end

    // Every bit offset, on a plain and a mirrored port
    for (int l = 0; l < LANES; l++) begin
      lane_offset[l] = l % 8;
      lane_offset[4 * LANES + l] = (l + 3) % 8;
      configure_lane(l, 2, 1, 1, -1);
    end

    // Crossing numbers that do not count up, then do
    for (int l = 0; l < LANES; l++) begin
      int i;
      int steps [$];
      i = LANES + l;
      configure_lane(i, 2, 1, 1, -1);
      if (l < 3) begin
        steps = '{2, 2, 2, -1, -1, -1};
      end else if (l < 6) begin
        steps = '{0, 0, 0, 0, 0};
      end else begin
        steps = '{-1, -1, -1, -1, 5};
      end
      foreach (steps[f]) begin
        lane_plans[i].push_back(make_plan(-1, FAULT_NONE, steps[f]));
      end
    end

    // Bad frames on locked lanes
    for (int l = 0; l < LANES; l++) begin
      int i;
      i = 2 * LANES + l;
      configure_lane(i, 2, 1, 1, -1);
      for (int f = 0; f < 5; f++) begin
        lane_plans[i].push_back(make_plan());
      end
      for (int f = 0; f < runs[l]; f++) begin
        lane_plans[i].push_back(make_plan(-1, faults[l]));
      end
      if (l == 7) begin
        lane_plans[i].push_back(make_plan());
        for (int f = 0; f < 3; f++) begin
          lane_plans[i].push_back(make_plan(-1, FAULT_CHECK));
        end
      end
    end

    // Full frames: eight stubs at full rate, three at half rate
    for (int l = 0; l < LANES; l++) begin
      configure_lane(3 * LANES + l, 2, l < 3 ? 8 : 0, l < 3 ? 8 : 0, -1);
      configure_lane(5 * LANES + l, 2, l < 4 ? 3 : 0, l < 4 ? 3 : (l == 4 ? 1 : 0), -1);
    end
    for (int f = 0; f < 12; f++) begin
      lane_plans[5 * LANES + 4].push_back(make_plan(-1, f >= 4 && f % 2 == 0 ? FAULT_COUNT : FAULT_NONE));
    end
    for (int i = 0; i < ALL_LANES; i++) begin
      lane_slack[i] = 30;
    end
    start_lanes();
    wait_crossings(5);
    reg_read(port_base(0) + PORT_STATUS_OFFSET, status);
    if (status[8:0] != 9'h1FF) begin
      fail($sformatf("port 0 lanes locked %03h after five frames", status[8:0]));
    end
    reg_read(port_base(1) + PORT_STATUS_OFFSET, status);
    if (status[8:0] != 9'h000) begin
      fail($sformatf("port 1 lanes locked %03h on crossing numbers that do not count up", status[8:0]));
    end
    wait_crossings(16);

    // Two bad frames on every lane, then rst_lane_n
    for (int i = 0; i < ALL_LANES; i++) begin
      for (int f = 0; f < 2; f++) begin
        lane_plans[i].push_back(make_plan(-1, faults[(i + f) % LANES]));
      end
    end
    wait_crossings(3);
    @(negedge cclk);
    rst_lane_n = 0;
    start = cycle;
    wait_cycles(30);
    @(negedge cclk);
    rst_lane_n = 1;
    model.lane_reset(-1, start, cycle);
    for (int p = 0; p < PORTS; p++) begin
      clear_drop(p);
    end
    wait_crossings(1);

    // Lock again, then three bad frames: a lane that kept its old count of
    // bad frames would unlock and lose the stubs of the two frames after them
    for (int i = 0; i < ALL_LANES; i++) begin
      for (int f = 0; f < 4; f++) begin
        lane_plans[i].push_back(make_plan(0));
      end
      for (int f = 0; f < 3; f++) begin
        lane_plans[i].push_back(make_plan(-1, faults[(i + f) % LANES]));
      end
      for (int f = 0; f < 2; f++) begin
        lane_plans[i].push_back(make_plan(1));
      end
    end

    // Four bad frames, the fourth with a valid header whose crossing number
    // jumps: the lane unlocks and takes that header as a new candidate at
    // once, so the second frame after it locks and its stub leaves
    for (int i = 0; i < ALL_LANES; i++) begin
      for (int f = 0; f < 3; f++) begin
        lane_plans[i].push_back(make_plan(-1, faults[(i + f + 4) % LANES], f == 2 ? 7 : 1));
      end
      lane_plans[i].push_back(make_plan(0));
      for (int f = 0; f < 3; f++) begin
        lane_plans[i].push_back(make_plan(1));
      end
    end
    wait_crossings(19);
    drain();
    checkpoint();
  endtask
