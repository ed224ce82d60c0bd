// Top-level testbench of DALKEY-SSR. One run per +test=NAME; the reference
// model in ssr_model_pkg is the scoreboard, and its header lists the checks.
module dalkey_ssr_tb;
  import ssr_model_pkg::*;

  // Pins
  logic        cclk;
  logic        hclk;
  logic        tclk;
  logic        lclk_full [PORTS];
  logic        lclk_half [PORTS];
  logic [7:0]  lane_pin [ALL_LANES];
  logic [63:0] sector0_data;
  logic [4:0]  sector0_slot;
  logic        sector0_valid;
  logic        sector0_last;
  logic [63:0] sector1_data;
  logic [4:0]  sector1_slot;
  logic        sector1_valid;
  logic        sector1_last;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        hresetn;
  logic        rst_core_n;
  logic        rst_lane_n;
  logic        bc0;
  logic        test_mode;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  assign hready = hreadyout;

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
    .lclk_full_0(lclk_full[0]), .lclk_half_0(lclk_half[0]),
    .lclk_full_1(lclk_full[1]), .lclk_half_1(lclk_half[1]),
    .lclk_full_2(lclk_full[2]), .lclk_half_2(lclk_half[2]),
    .lclk_full_3(lclk_full[3]), .lclk_half_3(lclk_half[3]),
    .lclk_full_4(lclk_full[4]), .lclk_half_4(lclk_half[4]),
    .lclk_full_5(lclk_full[5]), .lclk_half_5(lclk_half[5]),
    .lclk_full_6(lclk_full[6]), .lclk_half_6(lclk_half[6]),
    .lclk_full_7(lclk_full[7]), .lclk_half_7(lclk_half[7]),
    .sector0_data (sector0_data),
    .sector0_slot (sector0_slot),
    .sector0_valid(sector0_valid),
    .sector0_last (sector0_last),
    .sector1_data (sector1_data),
    .sector1_slot (sector1_slot),
    .sector1_valid(sector1_valid),
    .sector1_last (sector1_last),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] ORBIT_OFFSET_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] REALIGN_ADDRESS = 16'h000C;
  localparam logic [15:0] TRUNC_ADDRESS = 16'h0010;
  localparam logic [15:0] LATE_ADDRESS = 16'h0020;
  localparam logic [15:0] EARLY_ADDRESS = 16'h0040;
  localparam logic [15:0] OVERFLOW_ADDRESS = 16'h0060;
  localparam logic [15:0] LANE_ENABLE_OFFSET = 16'h0048;
  localparam logic [15:0] CONTROL_OFFSET = 16'h004C;
  localparam logic [15:0] BOUNDARY_OFFSET = 16'h0050;
  localparam logic [15:0] PORT_STATUS_OFFSET = 16'h0054;
  localparam logic [15:0] DROP_OFFSET = 16'h0058;
  localparam logic [31:0] ID_VALUE = 32'h5352_0001;

  function automatic logic [15:0] port_base(int p);
    return 16'h8000 + 16'(p * 16'h100);
  endfunction

  function automatic int pin_of(int i);
    int p;
    int l;
    p = i / LANES;
    l = i % LANES;
    return p < 4 ? i : 36 + (p - 4) * LANES + (LANES - 1 - l);
  endfunction

  // Run control
  string       test_name;
  real         cclk_period;
  int unsigned seed;
  ssr_model    model;
  ssr_random   random;
  bit          clocks_go = 0;
  realtime     watchdog_ns;

  function automatic void fail(string text);
    model.error($sformatf("[%0.1f ns] %s", $realtime, text));
  endfunction

  // Clocks
  longint      cycle;
  bit          cclk_paused = 0;
  real         full_ppm [PORTS];
  real         half_ppm [PORTS];
  real         full_offset [PORTS];
  real         half_offset [PORTS];

  initial begin : cclk_source
    realtime edge_time;
    cclk = 0;
    cycle = 0;
    cclk_paused = 0;
    wait (clocks_go);
    edge_time = $realtime + 0.25;
    forever begin
      edge_time = edge_time + cclk_period / 2.0;
      #(edge_time - $realtime);
      if (!cclk_paused || cclk) begin
        cclk = ~cclk;
        if (cclk) begin
          cycle++;
        end
      end
    end
  end

  // hclk and tclk may pause during long waits on the orbit. The resets run
  // starts hclk so that it rises at 16 ns, the end of its power-up reset.
  bit          slow_clocks_paused = 0;
  realtime     hclk_start = 1.3;

  initial begin : hclk_source
    hclk = 0;
    wait (clocks_go);
    #(hclk_start);
    forever begin
      #2.0;
      if (slow_clocks_paused && !hclk) begin
        wait (!slow_clocks_paused);
      end else begin
        hclk = ~hclk;
      end
    end
  end

  // tclk only clocks scan, so it runs in one run to keep the others short
  bit          tclk_runs = 0;

  initial begin : tclk_source
    tclk = 0;
    wait (clocks_go);
    #3.7;
    while (tclk_runs) begin
      #5.0;
      if (slow_clocks_paused && !tclk) begin
        wait (!slow_clocks_paused);
      end else begin
        tclk = ~tclk;
      end
    end
  end

  // Word clocks. Source k drives every port whose full_source or half_source
  // is k, so that ports share edges unless a run gives one its own source:
  // each distinct edge time costs a full evaluation of the design. The word
  // clocks stop, low, while lane_clocks_paused is set and the lanes are quiet,
  // and their processes sleep on the flag rather than wake every half period,
  // because an empty time step costs nearly as much as an edge. A clock starts
  // again its own offset after the release, so that its edges stay apart from
  // those of cclk.
  bit          lane_clocks_paused = 0;
  int          full_source [PORTS];
  int          half_source [PORTS];

  for (genvar k = 0; k < PORTS; k++) begin : word_clocks
    initial begin
      realtime edge_time;
      bit      used;
      logic    level;
      level = 0;
      lclk_full[k] = 0;
      wait (clocks_go);
      used = 0;
      for (int p = 0; p < PORTS; p++) begin
        used |= full_source[p] == k;
      end
      edge_time = $realtime + full_offset[k];
      while (used) begin
        edge_time = edge_time + 0.891 * (1.0 - full_ppm[k] * 1.0e-6) / 2.0;
        #(edge_time - $realtime);
        if (lane_clocks_paused && !level) begin
          wait (!lane_clocks_paused);
          edge_time = $realtime + full_offset[k];
        end else begin
          level = ~level;
          for (int p = 0; p < PORTS; p++) begin
            if (full_source[p] == k) begin
              lclk_full[p] = level;
            end
          end
        end
      end
    end

    initial begin
      realtime edge_time;
      bit      used;
      logic    level;
      level = 0;
      lclk_half[k] = 0;
      wait (clocks_go);
      used = 0;
      for (int p = 0; p < PORTS; p++) begin
        used |= half_source[p] == k;
      end
      edge_time = $realtime + half_offset[k];
      while (used) begin
        edge_time = edge_time + 1.782 * (1.0 - half_ppm[k] * 1.0e-6) / 2.0;
        #(edge_time - $realtime);
        if (lane_clocks_paused && !level) begin
          wait (!lane_clocks_paused);
          edge_time = $realtime + half_offset[k];
        end else begin
          level = ~level;
          for (int p = 0; p < PORTS; p++) begin
            if (half_source[p] == k) begin
              lclk_half[p] = level;
            end
          end
        end
      end
    end
  end

  // Lane traffic
  bit          port_half [PORTS];
  logic [11:0] port_boundary [PORTS];
  logic [8:0]  port_enable [PORTS];
  logic [31:0] lane_const0 [ALL_LANES];
  logic [31:0] lane_const1 [ALL_LANES];
  bit          lane_running [ALL_LANES];
  longint      lane_start_at [ALL_LANES];
  int          lane_word [ALL_LANES];
  logic [7:0]  lane_bytes [ALL_LANES][FULL_WORDS];
  logic [7:0]  lane_previous [ALL_LANES];
  int          lane_offset [ALL_LANES];
  int          lane_phase [ALL_LANES];
  int          lane_latency [ALL_LANES];
  int          lane_next_crossing [ALL_LANES];
  int          lane_count_low [ALL_LANES];
  int          lane_count_high [ALL_LANES];
  int          lane_sector [ALL_LANES];
  int          lane_every [ALL_LANES];
  int          lane_frames_sent [ALL_LANES];
  int          lane_slack [ALL_LANES];
  bit          lane_may_drop [ALL_LANES];
  bit          lane_type [ALL_LANES];
  ssr_plan     lane_plans [LANE_SLOTS][$];
  bit          figure_tracking;
  bit          program_const1;
  bit          read_drops;
  longint      figure_first [ALL_LANES];
  longint      figure_last [ALL_LANES];

  function automatic lane_stub_t random_stub();
    lane_stub_t s;
    s.chip = 3'(random.below(8));
    s.strip = 8'(random.below(254));
    s.bend = 4'(random.below(16));
    s.z = 4'(random.below(16));
    s.spare = 5'(random.below(32));
    return s;
  endfunction

  // A false valid header inside a frame could capture a hunting lane, so the
  // spare bits of the stubs are redrawn until none is left.
  function automatic int false_header(int i, int words, bit half);
    for (int position = 1; position + 32 <= words * 8; position++) begin
      logic [31:0] window;
      for (int b = 0; b < 32; b++) begin
        int bit_index;
        bit_index = position + b;
        window[31 - b] = lane_bytes[i][bit_index / 8][7 - bit_index % 8];
      end
      if (header_valid(window, half)) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic void build_frame(int i);
    int         p;
    int         l;
    int         words;
    int         crossing;
    int         count;
    int         capacity;
    ssr_plan    plan;
    ssr_frame   f;
    lane_stub_t stubs[$];
    logic [31:0] header;
    p = i / LANES;
    l = i % LANES;
    words = port_half[p] ? HALF_WORDS : FULL_WORDS;
    capacity = port_half[p] ? HALF_CAPACITY : FULL_CAPACITY;
    f = new();
    f.cycle = cycle;
    f.ratio = port_half[p] ? 2 : 1;
    f.half = port_half[p];
    for (int b = 0; b < FULL_WORDS; b++) begin
      lane_bytes[i][b] = 8'h00;
    end
    if (!lane_running[i]) begin
      f.quiet = 1;
      model.add_frame(p, l, f);
      return;
    end
    f.quiet = 0;

    if (lane_next_crossing[i] < 0) begin
      lane_next_crossing[i] = wrap(model.crossing_now(cycle) - lane_latency[i], CROSSINGS);
    end
    crossing = lane_next_crossing[i];
    if (lane_plans[i].size() > 0) begin
      plan = lane_plans[i].pop_front();
    end else begin
      plan = new();
    end
    lane_next_crossing[i] = wrap(crossing + plan.step, CROSSINGS);

    // Stubs
    if (plan.stubs.size() > 0) begin
      stubs = plan.stubs;
    end else begin
      if (plan.count >= 0) begin
        count = plan.count;
      end else if (lane_frames_sent[i] % lane_every[i] == 0) begin
        count = random.range(lane_count_low[i], lane_count_high[i]);
      end else begin
        count = 0;
      end
      for (int k = 0; k < count; k++) begin
        int wanted;
        lane_stub_t s;
        wanted = lane_sector[i];
        if (k < plan.sectors.size()) begin
          wanted = plan.sectors[k];
        end
        s = random_stub();
        for (int attempt = 0; attempt < 40 && wanted >= 0; attempt++) begin
          logic [32:0] formatted;
          formatted = format_stub(s, lane_const0[i], lane_const1[i], port_boundary[p]);
          if (int'(formatted[32]) == wanted) begin
            break;
          end
          s = random_stub();
        end
        stubs.push_back(s);
      end
    end
    if (stubs.size() > capacity) begin
      stubs = stubs[0:capacity - 1];
    end
    lane_frames_sent[i]++;

    // Header
    header = header_word(crossing, stubs.size(), lane_type[i]);
    begin
      case (plan.fault)
        FAULT_CHECK:  header[0] = ~header[0];
        FAULT_SYNC:   header[31:24] = 8'hB4;
        FAULT_RANGE:  header = header_word(CROSSINGS + 100 + crossing % 400, stubs.size(), lane_type[i]);
        FAULT_COUNT:  header = header_word(crossing, capacity + 1, lane_type[i]);
        FAULT_NUMBER: header = header_word(wrap(crossing + 5, CROSSINGS), stubs.size(), lane_type[i]);
        default: ;
      endcase
    end
    f.valid = header_valid(header, port_half[p]);
    f.crossing = int'(header[23:12]);

    for (int attempt = 0; attempt < 16; attempt++) begin
      int position;
      lane_bytes[i][0] = header[31:24];
      lane_bytes[i][1] = header[23:16];
      lane_bytes[i][2] = header[15:8];
      lane_bytes[i][3] = header[7:0];
      foreach (stubs[k]) begin
        logic [23:0] raw;
        raw = stubs[k];
        lane_bytes[i][4 + 3 * k] = raw[23:16];
        lane_bytes[i][5 + 3 * k] = raw[15:8];
        lane_bytes[i][6 + 3 * k] = raw[7:0];
      end
      position = false_header(i, words, port_half[p]);
      if (position < 0) begin
        break;
      end
      foreach (stubs[k]) begin
        stubs[k].spare = 5'(random.below(32));
      end
    end

    foreach (stubs[k]) begin
      ssr_stub     s;
      logic [32:0] formatted;
      s = new();
      s.port = p;
      s.lane = l;
      s.crossing = crossing;
      s.raw = stubs[k];
      formatted = format_stub(stubs[k], lane_const0[i], lane_const1[i], port_boundary[p]);
      s.sector = formatted[32];
      s.value = formatted[31:0];
      s.bend_magnitude = magnitude(stubs[k].bend);
      s.ratio = f.ratio;
      s.cycle = f.cycle + (6 + 3 * k + (lane_offset[i] > 0 ? 1 : 0)) * f.ratio + 1;
      s.slack = lane_slack[i];
      s.may_drop = lane_may_drop[i];
      f.stubs.push_back(s);
    end
    model.add_frame(p, l, f);

    if (figure_tracking && stubs.size() > 0 && f.valid && model.aligned_at(cycle)) begin
      longint abs_crossing;
      abs_crossing = model.crossing_abs(model.epoch_at(cycle), cycle)
                   - wrap(model.crossing_now(cycle) - crossing, CROSSINGS);
      if (figure_first[i] < 0) begin
        figure_first[i] = abs_crossing;
      end
      figure_last[i] = abs_crossing;
    end
  endfunction

  function automatic void drive_port(int p);
    for (int l = 0; l < LANES; l++) begin
      int i;
      logic [7:0] current;
      i = p * LANES + l;
      if (!lane_running[i] && lane_start_at[i] >= 0 && cycle >= lane_start_at[i]) begin
        lane_running[i] = 1;
        lane_start_at[i] = -1;
        lane_word[i] = 0;
      end
      if (lane_word[i] == 0) begin
        build_frame(i);
      end
      current = lane_bytes[i][lane_word[i]];
      lane_pin[pin_of(i)] = 8'({lane_previous[i], current} >> lane_offset[i]);
      lane_previous[i] = current;
      lane_word[i]++;
      if (lane_word[i] >= (port_half[p] ? HALF_WORDS : FULL_WORDS)) begin
        lane_word[i] = 0;
      end
    end
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : lane_drivers
    always @(negedge lclk_full[p]) begin
      if (!port_half[p]) begin
        drive_port(p);
      end
    end

    always @(negedge lclk_half[p]) begin
      if (port_half[p]) begin
        drive_port(p);
      end
    end
  end

  // Sector stream monitor
  bit        monitor_on = 0;
  longint    core_reset_cycle;
  int        packet_words [SECTORS];
  ssr_packet packet_open [SECTORS];

  function automatic void monitor_sector(int s, logic valid, logic last, logic [4:0] slot, logic [63:0] data);
    if (!monitor_on) begin
      return;
    end
    if (!rst_core_n) begin
      if (valid && cycle > core_reset_cycle + 4) begin
        fail($sformatf("sector%0d_valid is 1 while rst_core_n is low", s));
      end
      packet_words[s] = 0;
      return;
    end
    if (valid) begin
      if (packet_words[s] == 0) begin
        packet_open[s] = new();
        packet_open[s].sector = s;
        packet_open[s].slot = int'(slot);
        packet_open[s].cycle = cycle;
        if (slot >= BOARDS) begin
          fail($sformatf("sector%0d_slot is %0d", s, slot));
        end
      end else if (int'(slot) != packet_open[s].slot) begin
        fail($sformatf("sector%0d_slot changes from %0d to %0d in word %0d", s, packet_open[s].slot, slot,
                       packet_words[s] + 1));
      end
      if (last != (packet_words[s] == 23)) begin
        fail($sformatf("sector%0d_last is %0d on word %0d", s, last, packet_words[s] + 1));
      end
      packet_open[s].stubs[2 * packet_words[s]] = data[63:32];
      packet_open[s].stubs[2 * packet_words[s] + 1] = data[31:0];
      packet_words[s]++;
      if (packet_words[s] == 24) begin
        model.add_packet(packet_open[s]);
        packet_words[s] = 0;
      end
    end else begin
      if (packet_words[s] != 0 && cycle > core_reset_cycle + 8) begin
        fail($sformatf("sector %0d packet stops after %0d words", s, packet_words[s]));
      end
      packet_words[s] = 0;
      if (last) begin
        fail($sformatf("sector%0d_last without valid", s));
      end
    end
  endfunction

  always @(negedge cclk) begin
    monitor_sector(0, sector0_valid, sector0_last, sector0_slot, sector0_data);
    monitor_sector(1, sector1_valid, sector1_last, sector1_slot, sector1_data);
    if (monitor_on && cycle >= 4
        && $isunknown({sector0_valid, sector0_last, sector0_slot, sector0_data,
                       sector1_valid, sector1_last, sector1_slot, sector1_data})) begin
      fail("a sector output is unknown");
    end
  end

  // Sector outputs during the power-up reset, from the fourth cclk edge
  bit power_up_watch = 0;

  always @(negedge cclk) begin
    if (power_up_watch && cycle >= 4) begin
      if ({sector0_valid, sector0_last, sector0_slot, sector0_data} !== '0
          || {sector1_valid, sector1_last, sector1_slot, sector1_data} !== '0) begin
        fail($sformatf("sector outputs after power-up: valid %b %b, last %b %b, slot %h %h, data %h %h",
                       sector0_valid, sector1_valid, sector0_last, sector1_last, sector0_slot, sector1_slot,
                       sector0_data, sector1_data));
      end
    end
  end

  // AHB slave while hresetn is low, from the first edge that samples it. Netlist runs start hclk and
  // hresetn_sampled at random values, so a falling hclk at time 0 must not count.
  logic hresetn_sampled;
  bit   hresetn_seen_low = 0;

  always @(posedge hclk) begin
    hresetn_sampled <= hresetn;
    if (hresetn === 1'b0) begin
      hresetn_seen_low <= 1;
    end
  end

  always @(negedge hclk) begin
    if (monitor_on && hresetn_seen_low && !hresetn && !hresetn_sampled && (!hreadyout || hresp)) begin
      fail("hreadyout must be 1 and hresp 0 while hresetn is low");
    end
    if (power_up_watch && hresetn_seen_low && hresetn === 1'b0 && hresetn_sampled === 1'b0
        && {hreadyout, hresp, hrdata} !== {1'b1, 1'b0, 32'h0}) begin
      fail($sformatf("in the power-up reset: hreadyout %b, hresp %b, hrdata %h", hreadyout, hresp, hrdata));
    end
    if (monitor_on && hresetn_seen_low && $isunknown({hreadyout, hresp, hrdata})) begin
      fail("an AHB output is unknown");
    end
  end

  // AHB-Lite master
  longint access_start;
  longint access_end;
  int     access_count;
  longint access_cycles;

  // Drives one transfer; at_once starts it in the current cycle, which the
  // caller must have entered at a falling edge of hclk.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit at_once, output logic [31:0] read_data,
                              output bit error, output int waits);
    if (!at_once) begin
      @(negedge hclk);
    end
    access_start = cycle;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = 16'h0000;
    hsize = 3'b010;
    if (write) begin
      hwdata = data;
    end
    waits = 0;
    read_data = 32'h0;
    error = 0;
    forever begin
      if (hresp) begin
        if (hreadyout) begin
          fail($sformatf("ERROR response to %04h without its first cycle", address));
        end
        @(negedge hclk);
        if (!(hresp && hreadyout)) begin
          fail($sformatf("ERROR response to %04h is not two cycles", address));
        end
        error = 1;
        break;
      end
      if (hreadyout) begin
        read_data = hrdata;
        break;
      end
      @(negedge hclk);
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer to %04h never ends", address));
        error = 1;
        break;
      end
    end
    access_end = cycle;
    access_count++;
    access_cycles += access_end - access_start;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_transfer(1, address, data, 3'b010, 0, unused, error, waits);
    if (error) begin
      fail($sformatf("write of %08h to %04h ends with ERROR", data, address));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(0, address, 32'h0, 3'b010, 0, data, error, waits);
    if (error) begin
      fail($sformatf("read of %04h ends with ERROR", address));
    end
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  // Waiting. Every wait steps on cclk edges, because a level wait on the
  // cycle count is re-evaluated by Verilator at every time step.
  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge cclk);
    end
  endtask

  task automatic wait_cycles(longint n);
    wait_until(cycle + n);
  endtask

  task automatic wait_crossings(int n);
    wait_cycles(longint'(n) * CYCLES_PER_CROSSING);
  endtask

  // Configuration
  task automatic write_lane_constants(int i);
    int p;
    int l;
    p = i / LANES;
    l = i % LANES;
    reg_write(port_base(p) + 16'(8 * l), lane_const0[i]);
    if (lane_const1[i] != 0) begin
      reg_write(port_base(p) + 16'(8 * l + 4), lane_const1[i]);
    end
  endtask

  task automatic set_enables(int p, logic [8:0] mask);
    longint start;
    start = cycle;
    reg_write(port_base(p) + LANE_ENABLE_OFFSET, {23'd0, mask});
    port_enable[p] = mask;
    for (int l = 0; l < LANES; l++) begin
      model.set_enable(p, l, start, mask[l]);
    end
  endtask

  task automatic program_port(int p);
    for (int l = 0; l < LANES; l++) begin
      write_lane_constants(p * LANES + l);
    end
    if (port_boundary[p] != 12'h800) begin
      reg_write(port_base(p) + BOUNDARY_OFFSET, {20'd0, port_boundary[p]});
    end
  endtask

  task automatic set_orbit_offset(int value);
    model.set_orbit_offset(cycle, value);
    reg_write(ORBIT_OFFSET_ADDRESS, value);
  endtask

  // Rate switch by the documented procedure
  task automatic switch_rate(int p, bit half);
    longint start;
    longint held_from;
    longint held_until;
    logic [31:0] status;
    bit done;
    lane_clocks_paused = 0;
    start = cycle;
    reg_write(port_base(p) + CONTROL_OFFSET, {30'd0, 1'b1, port_half[p]});
    held_from = cycle;
    reg_write(port_base(p) + CONTROL_OFFSET, {30'd0, 1'b1, half});
    done = 0;
    while (!done) begin
      reg_read(port_base(p) + PORT_STATUS_OFFSET, status);
      if (status[29:28] == (half ? 2'b10 : 2'b01)) begin
        done = 1;
      end else if (cycle > start + 1200) begin
        fail($sformatf("port %0d: STATUS %08h shows no %s clock after 1 us", p, status, half ? "half" : "full"));
        done = 1;
      end
    end
    port_half[p] = half;
    held_until = cycle;
    reg_write(port_base(p) + CONTROL_OFFSET, {30'd0, 1'b0, half});
    model.lane_reset(p, start, cycle, held_from, held_until);
    clear_drop(p);
  endtask

  // Lanes
  task automatic configure_lane(int i, int latency, int low, int high, int sector);
    lane_latency[i] = latency;
    lane_count_low[i] = low;
    lane_count_high[i] = high;
    lane_sector[i] = sector;
  endtask

  function automatic longint cycle_at_phase(int phase);
    longint c;
    c = cycle + 4;
    return c + wrap(phase - model.cycle_in_crossing(c), CYCLES_PER_CROSSING);
  endfunction

  task automatic start_lane(int i);
    lane_clocks_paused = 0;
    lane_next_crossing[i] = -1;
    if (!lane_running[i]) begin
      lane_start_at[i] = cycle_at_phase(lane_phase[i]);
    end
  endtask

  task automatic start_lanes(int first = 0, int last = ALL_LANES - 1);
    for (int i = first; i <= last; i++) begin
      start_lane(i);
    end
  endtask

  task automatic stop_lanes(int first = 0, int last = ALL_LANES - 1);
    for (int i = first; i <= last; i++) begin
      lane_running[i] = 0;
      lane_start_at[i] = -1;
    end
  endtask

  // Quiet lanes and wait until every bin has been sent; the word clocks then
  // stop until the next traffic
  task automatic drain();
    stop_lanes();
    wait_crossings(14);
    lane_clocks_paused = 1;
  endtask

  // bc0 with its rising edge sampled by cclk in cycle pin
  task automatic bc0_at(longint pin, output bit aligned);
    if (pin <= cycle + 1) begin
      fail($sformatf("bc0 asked for cycle %0d at cycle %0d", pin, cycle));
    end
    wait_until(pin - 1);
    @(negedge cclk);
    bc0 = 1;
    aligned = model.bc0_pulse(pin);
    wait_cycles(3);
    @(negedge cclk);
    bc0 = 0;
  endtask

  task automatic align_now();
    bit aligned;
    bc0_at(cycle + 4, aligned);
    if (!aligned) begin
      fail("bc0 did not align the model");
    end
  endtask

  // Counters
  logic [15:0] seen_late [PORTS];
  logic [15:0] seen_early [PORTS];
  logic [15:0] seen_overflow [PORTS];
  logic [15:0] seen_trunc [SECTORS];
  logic [15:0] seen_drop [ALL_LANES];
  logic [15:0] seen_realign;
  int          model_realign;

  function automatic void clear_core_counters();
    for (int p = 0; p < PORTS; p++) begin
      seen_late[p] = 0;
      seen_early[p] = 0;
      seen_overflow[p] = 0;
    end
    for (int s = 0; s < SECTORS; s++) begin
      seen_trunc[s] = 0;
    end
    seen_realign = 0;
    model_realign = model.realignments;
  endfunction

  function automatic void clear_drop(int p);
    for (int l = 0; l < LANES; l++) begin
      seen_drop[p * LANES + l] = 0;
    end
  endfunction

  task automatic read_counter(logic [15:0] address, output logic [15:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data[31:16] != 0) begin
      fail($sformatf("counter at %04h reads %08h, bits 31:16 must be 0", address, data));
    end
    value = data[15:0];
  endtask

  task automatic checkpoint();
    int late [PORTS];
    int early [PORTS];
    int overflow [PORTS];
    int trunc [SECTORS];
    int drop [ALL_LANES];
    int realign;
    logic [15:0] value;
    longint now;
    now = cycle;
    for (int p = 0; p < PORTS; p++) begin
      read_counter(LATE_ADDRESS + 16'(4 * p), value);
      late[p] = int'(value - seen_late[p]);
      seen_late[p] = value;
      read_counter(EARLY_ADDRESS + 16'(4 * p), value);
      early[p] = int'(value - seen_early[p]);
      seen_early[p] = value;
      read_counter(OVERFLOW_ADDRESS + 16'(4 * p), value);
      overflow[p] = int'(value - seen_overflow[p]);
      seen_overflow[p] = value;
    end
    for (int s = 0; s < SECTORS; s++) begin
      read_counter(TRUNC_ADDRESS + 16'(4 * s), value);
      trunc[s] = int'(value - seen_trunc[s]);
      seen_trunc[s] = value;
    end
    // DROP_COUNT is read only in the runs that load the lane FIFOs; in the
    // others a dropped stub still fails the stub accounting.
    for (int i = 0; i < ALL_LANES; i++) begin
      drop[i] = 0;
      if (read_drops) begin
        read_counter(port_base(i / LANES) + DROP_OFFSET + 16'(4 * (i % LANES)), value);
        drop[i] = int'(value - seen_drop[i]);
        seen_drop[i] = value;
      end
    end
    read_counter(REALIGN_ADDRESS, value);
    realign = int'(value - seen_realign);
    seen_realign = value;
    if (realign != model.realignments - model_realign) begin
      fail($sformatf("REALIGN_COUNT rose by %0d, expected %0d", realign, model.realignments - model_realign));
    end
    model_realign = model.realignments;
    model.checkpoint(now, late, early, overflow, trunc, drop);
  endtask

  task automatic check_top_status();
    logic [31:0] status;
    longint read_start;
    int expected;
    read_start = cycle;
    reg_read(STATUS_ADDRESS, status);
    if (status[0] != model.aligned_at(cycle)) begin
      fail($sformatf("STATUS aligned bit is %0d", status[0]));
    end
    if (model.aligned_at(read_start)) begin
      int low;
      int high;
      low = model.crossing_now(read_start - BC0_SEEN_DELAY - BC0_SEEN_SPREAD);
      high = model.crossing_now(cycle + BC0_SEEN_SPREAD);
      expected = int'(status[27:16]);
      if (wrap(expected - low, CROSSINGS) > wrap(high - low, CROSSINGS)) begin
        fail($sformatf("STATUS crossing is %0d, expected %0d to %0d", expected, low, high));
      end
    end
  endtask

  // Start of every run
  function automatic void draw_lane_constants();
    for (int i = 0; i < ALL_LANES; i++) begin
      logic [11:0] phi0;
      logic [7:0]  pitch;
      logic [7:0]  z0;
      phi0 = 12'(random.below(4096));
      pitch = 8'(random.range(128, 255));
      z0 = 8'(random.below(256));
      lane_const0[i] = {8'd0, pitch, 4'd0, phi0};
      lane_const1[i] = program_const1 ? {16'd0, z0, 1'b0, 7'(i)} : 32'd0;
    end
  endfunction

  task automatic bring_up();
    draw_lane_constants();
    repeat (12) @(negedge hclk);
    hresetn = 1;
    @(negedge cclk);
    rst_lane_n = 1;
    repeat (3) @(negedge cclk);
    rst_core_n = 1;
    wait_cycles(12);
    lane_clocks_paused = 1;
    wait_core_ready();
    expect_read(ID_ADDRESS, ID_VALUE);
  endtask

  // Start of the resets run: all three resets low from time 0 for the
  // shortest time allowed and released together on an hclk edge, then a write
  // in the first cycle after it
  localparam realtime SHORTEST_RESET_NS = 16.0;
  localparam logic [31:0] REFUSED_ORBIT_OFFSET = 32'h0000_0123;

  task automatic expect_bus(string phase, logic ready, logic response);
    if ({hreadyout, hresp, hrdata} !== {ready, response, 32'h0}) begin
      fail($sformatf("%s: hreadyout %b, hresp %b, hrdata %h, expected %b, %b and 0", phase, hreadyout, hresp,
                     hrdata, ready, response));
    end
  endtask

  task automatic power_up();
    power_up_watch = 1;
    draw_lane_constants();
    while ($realtime < SHORTEST_RESET_NS) begin
      @(posedge hclk);
    end
    if ($realtime != SHORTEST_RESET_NS) begin
      fail($sformatf("power-up reset released at %0.3f ns", $realtime));
    end
    hresetn <= 1;
    rst_core_n <= 1;
    rst_lane_n <= 1;

    // The bridge still sees the core in reset, so the write ends with ERROR at
    // once, with hrdata at 0 in every cycle because it is not a read
    @(negedge hclk);
    expect_bus("address phase after the power-up reset", 1, 0);
    access_start = cycle;
    hsel = 1;
    haddr = ORBIT_OFFSET_ADDRESS;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'b010;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = 16'h0000;
    hwdata = REFUSED_ORBIT_OFFSET;
    expect_bus("first cycle of the write after the power-up reset", 0, 1);
    @(negedge hclk);
    expect_bus("second cycle of the write after the power-up reset", 1, 1);
    @(negedge hclk);
    expect_bus("cycle after the write after the power-up reset", 1, 0);
    access_end = cycle;
    access_count++;
    access_cycles += access_end - access_start;

    // Bring-up as in the other runs; the refused write has left no trace
    wait_cycles(12);
    lane_clocks_paused = 1;
    wait_core_ready();
    expect_read(ID_ADDRESS, ID_VALUE);
    expect_read(ORBIT_OFFSET_ADDRESS, 32'h0);
    power_up_watch = 0;
  endtask

  task automatic configure_all();
    for (int p = 0; p < PORTS; p++) begin
      program_port(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      set_enables(p, 9'h1FF);
    end
  endtask

  // After rst_core_n rises the bridge refuses accesses for a while
  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    int waits;
    longint start;
    start = cycle;
    error = 1;
    while (error) begin
      ahb_transfer(0, ID_ADDRESS, 32'h0, 3'b010, 0, data, error, waits);
      if (error && cycle > start + 200) begin
        fail("accesses still end with ERROR 200 cycles after rst_core_n rose");
        error = 0;
      end
    end
  endtask

  `include "dalkey_ssr_tb_tests.svh"

  // Main
  initial begin
    int i;
    clocks_go = 0;
    monitor_on = 0;
    core_reset_cycle = 0;
    figure_tracking = 0;
    program_const1 = 0;
    read_drops = 0;
    tclk_runs = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = 0;
    hresetn = 0;
    rst_core_n = 0;
    rst_lane_n = 0;
    bc0 = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    access_start = 0;
    access_end = 0;
    access_count = 0;
    access_cycles = 0;
    model_realign = 0;
    seen_realign = 0;
    for (int s = 0; s < SECTORS; s++) begin
      packet_words[s] = 0;
      seen_trunc[s] = 0;
    end
    for (int n = 0; n < ALL_LANES; n++) begin
      lane_pin[n] = 8'h00;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", cclk_period)) begin
      cclk_period = 0.891;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (cclk_period < 0.88 || cclk_period > 0.90) begin
      $display("NOTE: +period_ns=%f differs from the cclk period of the specification", cclk_period);
    end
    foreach (test_name[k]) begin
      seed = seed * 31 + test_name[k];
    end
    random = new(seed);
    model = new();

    for (int p = 0; p < PORTS; p++) begin
      full_ppm[p] = real'(random.range(-100, 100));
      half_ppm[p] = real'(random.range(-100, 100));
      full_offset[p] = real'(random.below(891)) / 1000.0;
      half_offset[p] = real'(random.below(1782)) / 1000.0;
      full_source[p] = 0;
      half_source[p] = 0;
      port_half[p] = 0;
      port_boundary[p] = 12'h800;
      port_enable[p] = 0;
      seen_late[p] = 0;
      seen_early[p] = 0;
      seen_overflow[p] = 0;
    end
    for (i = 0; i < ALL_LANES; i++) begin
      lane_running[i] = 0;
      lane_start_at[i] = -1;
      lane_word[i] = random.below(FULL_WORDS);
      lane_previous[i] = 8'h00;
      lane_offset[i] = random.below(8);
      lane_phase[i] = random.below(CYCLES_PER_CROSSING);
      lane_latency[i] = 2;
      lane_next_crossing[i] = -1;
      lane_count_low[i] = 0;
      lane_count_high[i] = 1;
      lane_sector[i] = -1;
      lane_every[i] = 1;
      lane_frames_sent[i] = 0;
      lane_slack[i] = 0;
      lane_may_drop[i] = 0;
      lane_type[i] = random.below(2);
      seen_drop[i] = 0;
      figure_first[i] = -1;
      figure_last[i] = -1;
      lane_const0[i] = 0;
      lane_const1[i] = 0;
    end

    watchdog_ns = 30000.0;
    case (test_name)
      "bc0_align": watchdog_ns = 260000.0;
      "merge_saturate", "workload": watchdog_ns = 60000.0;
      default: ;
    endcase
    slow_clocks_paused = 0;
    lane_clocks_paused = 0;
    tclk_runs = test_name == "ahb_errors";
    program_const1 = test_name inside {"workload", "constants", "lane_frames"};
    read_drops = test_name inside {"workload", "lane_burst", "merge_saturate"};
    if (test_name == "merge_saturate") begin
      full_ppm[0] = 200.0;
    end
    if (test_name == "rate_switch") begin
      full_source[5] = 5;
      half_source[5] = 5;
    end
    if (test_name == "resets") begin
      hclk_start = 2.0;
    end

    fork
      begin
        #(watchdog_ns);
        $display("ERROR: watchdog after %0.1f ns in test %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    clocks_go = 1;
    if (test_name != "resets") begin
      #20;
    end
    monitor_on = 1;

    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload":       test_workload();
      "resets":         test_resets();
      "rate_switch":    test_rate_switch();
      "half_rate":      test_half_rate();
      "bc0_align":      test_bc0_align();
      "orbit_wrap":     test_orbit_wrap();
      "age_window":     test_age_window();
      "lane_burst":     test_lane_burst();
      "merge_saturate": test_merge_saturate();
      "ahb_errors":     test_ahb_errors();
      "constants":      test_constants();
      "lane_frames":    test_lane_frames();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s ends at %0.1f ns, cycle %0d, after %0d AHB transfers of %0d cclk cycles on average, with %0d errors",
             test_name, $realtime, cycle, access_count, access_count > 0 ? int'(access_cycles / access_count) : 0,
             model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
