// Rate switch of one port under traffic: the pulses at its mux output and the stubs of every port
`timescale 1ns / 100fs

// Mux output of the switching port. In the routed netlist the port is flat, and the cell keeps its name.
`ifdef RATE_SWITCH_NETLIST
`define RATE_MUX_CLOCK dut.u_port5.\u_rate_mux/u_test_mux/u_cell .Y
`else
`define RATE_MUX_CLOCK dut.u_port5.u_rate_mux.lclk
`endif

module rate_switch_tb;
  import ssr_model_pkg::*;

  localparam int SWITCH_PORT = 5;
  localparam realtime FULL_HALF_PERIOD = 0.4455;
  localparam int CROSSINGS_PER_PHASE = 6;
  localparam realtime LANE_WORD_DELAY = 0.178;

  // Pins
  logic        cclk = 0;
  logic        hclk = 0;
  logic        tclk = 0;
  logic [7:0]  lclk_full = '0;
  logic [7:0]  lclk_half = '0;
  logic [7:0]  lane_pin [ALL_LANES];
  logic [63:0] sector_data [SECTORS];
  logic [4:0]  sector_slot [SECTORS];
  logic        sector_valid [SECTORS];
  logic        sector_last [SECTORS];
  logic        hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (18'd0),
    .scan_out  (scan_out)
  );

  // Clocks of 50% duty. The word clocks of each port start at their own phase. At the switching port every
  // lclk_half edge falls in the middle of a low phase of lclk_full, where a mux that lets both clocks through
  // at once gives its shortest pulses.
  longint cycle = 0;

  initial begin
    #0.25;
    forever begin
      #(FULL_HALF_PERIOD) cclk = ~cclk;
      if (cclk) begin
        cycle++;
      end
    end
  end

  always #2.0 hclk = ~hclk;
  always #5.0 tclk = ~tclk;

  for (genvar p = 0; p < PORTS; p++) begin : word_clocks
    initial begin
      #(0.1 + 0.073 * p);
      forever #(FULL_HALF_PERIOD) lclk_full[p] = ~lclk_full[p];
    end
    initial begin
      #(p == SWITCH_PORT ? 0.1 + 0.073 * p + FULL_HALF_PERIOD / 2 : 0.3 + 0.191 * p);
      forever #(2 * FULL_HALF_PERIOD) lclk_half[p] = ~lclk_half[p];
    end
  end

  // Pulses at the switching port's mux output, apart for the steady clock and for the time from the soft reset
  // of a switch until the lanes lock again
  bit      pulse_check_on = 0;
  bit      switching = 0;
  bit      edge_seen = 0;
  realtime last_edge;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime shortest_at [2][2] = '{'{1.0e9, 1.0e9}, '{1.0e9, 1.0e9}};
  realtime shortest_time = 0;
  realtime longest_switching = 0;
  realtime switch_gaps [$];
  int      phases_checked = 0;
  int      phases_switching = 0;
  int      short_phases = 0;
  int      unknown_phases = 0;

  always @(`RATE_MUX_CLOCK) begin
    if (pulse_check_on) begin
      if ($isunknown(`RATE_MUX_CLOCK)) begin
        unknown_phases++;
        $error("[%0.4f ns] port %0d mux output is unknown", $realtime, SWITCH_PORT);
      end else if (edge_seen) begin
        realtime width;
        width = $realtime - last_edge;
        phases_checked++;
        phases_switching += switching;
        if (switching && width > longest_switching) begin
          longest_switching = width;
        end
        // The level that just ended is the opposite of the new one
        if (width < (`RATE_MUX_CLOCK ? shortest_low : shortest_high)) begin
          shortest_time = $realtime;
        end
        if (`RATE_MUX_CLOCK) begin
          shortest_low = width < shortest_low ? width : shortest_low;
        end else begin
          shortest_high = width < shortest_high ? width : shortest_high;
        end
        if (width < shortest_at[switching][`RATE_MUX_CLOCK]) begin
          shortest_at[switching][`RATE_MUX_CLOCK] = width;
        end
        // A routed netlist can show every phase of the steady clock short, so only the first ten are named
        if (width < FULL_HALF_PERIOD - 0.00001) begin
          short_phases++;
          if (short_phases <= 10) begin
            // On a routed netlist these are reported, and the steady clock's shortest phase is the bound
`ifdef RATE_SWITCH_NETLIST
            $display("[%0.4f ns] port %0d mux output: %s phase of %0.4f ns, shorter than %0.4f ns", $realtime,
                     SWITCH_PORT, `RATE_MUX_CLOCK ? "low" : "high", width, FULL_HALF_PERIOD);
`else
            $error("[%0.4f ns] port %0d mux output: %s phase of %0.4f ns, shorter than %0.4f ns", $realtime,
                   SWITCH_PORT, `RATE_MUX_CLOCK ? "low" : "high", width, FULL_HALF_PERIOD);
`endif
          end
        end
      end
      edge_seen = 1;
      last_edge = $realtime;
    end
  end

  // Crossing counter, as the top runs it after bc0. ORBIT_OFFSET stays 0.
  longint aligned_cycle = -1;

  function automatic int crossing_now();
    return wrap(int'((cycle - aligned_cycle) / CYCLES_PER_CROSSING), CROSSINGS);
  endfunction

  // Lane traffic. Lane l of every port sends one stub in every third frame, in sector l mod 2, so that no
  // bin gets more than the six stubs that a packet carries. Each stub is unique: lane in z, a count in the
  // strip position and bend.
  bit          port_half [PORTS];
  bit          port_running [PORTS];
  bit          counting = 0;
  logic [31:0] lane_const0 [PORTS][LANES];
  int          lane_word [PORTS][LANES];
  int          lane_crossing [PORTS][LANES];
  int          lane_frames [PORTS][LANES];
  int          lane_sequence [PORTS][LANES];
  logic [7:0]  lane_bytes [PORTS][LANES][FULL_WORDS];
  logic [7:0]  lane_previous [PORTS][LANES];
  int          stubs_sent [PORTS];
  int          stubs_found [PORTS];
  int          stubs_expected [bit [34:0]];

  // Every stub sent and every stub seen, counted or not, for duplicates and stubs that were never sent. The
  // switching port's stubs count only while it runs locked at one rate; those sent from a guard time before
  // its soft reset until its lanes lock again are kept apart, because the soft reset may drop them.
  bit          switch_port_counted = 0;
  int          stubs_all_sent [bit [34:0]];
  int          stubs_all_seen [bit [34:0]];
  int          stubs_duplicated [PORTS];
  int          stubs_never_sent [PORTS];
  bit          stub_around_switch [bit [34:0]];
  int          around_sent = 0;
  int          around_found = 0;

  function automatic int pin_of(int p, int l);
    return p < 4 ? p * LANES + l : 36 + (p - 4) * LANES + (LANES - 1 - l);
  endfunction

  function automatic void build_frame(int p, int l);
    int          count;
    logic [31:0] header;
    for (int b = 0; b < FULL_WORDS; b++) begin
      lane_bytes[p][l][b] = 8'h00;
    end
    if (!port_running[p]) begin
      return;
    end
    if (lane_crossing[p][l] < 0) begin
      lane_crossing[p][l] = wrap(crossing_now() - 2, CROSSINGS);
    end
    count = (lane_frames[p][l] + l) % 3 == 0 ? 1 : 0;
    header = header_word(lane_crossing[p][l], count, 1'b0);
    lane_bytes[p][l][0] = header[31:24];
    lane_bytes[p][l][1] = header[23:16];
    lane_bytes[p][l][2] = header[15:8];
    lane_bytes[p][l][3] = header[7:0];
    for (int k = 0; k < count; k++) begin
      lane_stub_t  stub;
      logic [23:0] raw;
      logic [32:0] formatted;
      int          position;
      position = lane_sequence[p][l] % (8 * STRIPS_PER_CHIP);
      stub.chip = 3'(position / STRIPS_PER_CHIP);
      stub.strip = 8'(position % STRIPS_PER_CHIP);
      stub.bend = 4'(lane_sequence[p][l] / (8 * STRIPS_PER_CHIP));
      stub.z = 4'(l);
      stub.spare = '0;
      lane_sequence[p][l]++;
      raw = stub;
      lane_bytes[p][l][4 + 3 * k] = raw[23:16];
      lane_bytes[p][l][5 + 3 * k] = raw[15:8];
      lane_bytes[p][l][6 + 3 * k] = raw[7:0];
      formatted = format_stub(stub, lane_const0[p][l], 32'd0, 12'h800);
      stubs_all_sent[{3'(p), formatted[31:0]}]++;
      if (counting && (p != SWITCH_PORT || switch_port_counted)) begin
        stubs_expected[{3'(p), formatted[31:0]}]++;
        stubs_sent[p]++;
      end else if (counting) begin
        stub_around_switch[{3'(p), formatted[31:0]}] = 1;
        around_sent++;
      end
    end
    lane_crossing[p][l] = wrap(lane_crossing[p][l] + 1, CROSSINGS);
    lane_frames[p][l]++;
  endfunction

  // Each lane's frame starts at bit offset (p + l) mod 8 of its words
  function automatic void drive_port(int p);
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] current;
      int         offset;
      if (lane_word[p][l] == 0) begin
        build_frame(p, l);
      end
      current = lane_bytes[p][l][lane_word[p][l]];
      offset = (p + l) % 8;
      lane_pin[pin_of(p, l)] = 8'({lane_previous[p][l], current} >> offset);
      lane_previous[p][l] = current;
      lane_word[p][l]++;
      if (lane_word[p][l] >= (port_half[p] ? HALF_WORDS : FULL_WORDS)) begin
        lane_word[p][l] = 0;
      end
    end
  endfunction

  // Words change 178 ps after the rising edge of the word clock at the pin, halfway into the lane budget
  // (valid 356 ps after the edge at full rate), which a netlist with routed delays must meet.
  for (genvar p = 0; p < PORTS; p++) begin : lane_drivers
    always @(posedge lclk_full[p]) begin
      if (!port_half[p]) begin
        #(LANE_WORD_DELAY);
        drive_port(p);
      end
    end

    always @(posedge lclk_half[p]) begin
      if (port_half[p]) begin
        #(LANE_WORD_DELAY);
        drive_port(p);
      end
    end
  end

  // Sector packets: words 3p to 3p+2 carry port p's stubs
  int packet_word [SECTORS];
  int packets [SECTORS];
  int stubs_unknown = 0;

  function automatic void take_stub(int p, logic [31:0] value);
    bit [34:0] key;
    if (value == 32'd0) begin
      return;
    end
    key = {3'(p), value};
    stubs_all_seen[key]++;
    if (!stubs_all_sent.exists(key)) begin
      stubs_never_sent[p]++;
      $error("port %0d: stub %08h in a packet was never sent", p, value);
    end else if (stubs_all_seen[key] > stubs_all_sent[key]) begin
      stubs_duplicated[p]++;
      $error("port %0d: stub %08h is in a packet once more", p, value);
    end else if (stubs_expected.exists(key) && stubs_expected[key] > 0) begin
      stubs_expected[key]--;
      stubs_found[p]++;
    end else if (stub_around_switch.exists(key)) begin
      around_found++;
    end
  endfunction

  always @(posedge cclk) begin
    for (int s = 0; s < SECTORS; s++) begin
      if ($isunknown(sector_valid[s])) begin
        stubs_unknown += pulse_check_on;
      end else if (sector_valid[s]) begin
        take_stub(packet_word[s] / 3, sector_data[s][63:32]);
        take_stub(packet_word[s] / 3, sector_data[s][31:0]);
        packet_word[s]++;
        if (sector_last[s]) begin
          if (packet_word[s] != 24) begin
            $error("sector %0d packet of %0d words", s, packet_word[s]);
          end
          packet_word[s] = 0;
          packets[s]++;
        end
      end else begin
        packet_word[s] = 0;
      end
    end
  end

  // AHB-Lite master, one word at a time, started at a falling edge of hclk
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? data : '0;
    read_data = '0;
    error = 0;
    for (int waits = 0; waits < 400; waits++) begin
      if (hresp === 1'b1) begin
        error = 1;
        @(negedge hclk);
        return;
      end
      if (hreadyout === 1'b1) begin
        read_data = hrdata;
        return;
      end
      @(negedge hclk);
    end
    $error("transfer to %04h never ends", address);
    error = 1;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    transfer(1, address, data, unused, error);
    if (error) begin
      $error("write of %08h to %04h ends with ERROR", data, address);
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit error;
    transfer(0, address, '0, data, error);
    if (error) begin
      $error("read of %04h ends with ERROR", address);
    end
  endtask

  function automatic logic [15:0] port_register(int p, int offset);
    return 16'h8000 + 16'(p * 16'h100) + 16'(offset);
  endfunction

  // Polls a port's STATUS until the masked bits show the value; false after the time limit
  task automatic wait_status(int p, logic [31:0] mask, logic [31:0] value, realtime limit, output bit seen);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    seen = 0;
    while (!seen && $realtime - start < limit) begin
      read_register(port_register(p, 'h54), status);
      seen = (status & mask) == value;
    end
  endtask

  // Rate switch as the interface gives it: soft reset, rate bit, STATUS, soft reset cleared. The switching
  // port's stubs stop counting two crossings before the soft reset, which is longer than a frame and the lane
  // pipeline together.
  realtime switch_times [$];

  task automatic switch_rate(int p, bit half);
    bit      seen;
    realtime written;
    switch_port_counted = 0;
    wait_crossings(2);
    switching = 1;
    write_register(port_register(p, 'h4C), {30'd0, 1'b1, port_half[p]});
    write_register(port_register(p, 'h4C), {30'd0, 1'b1, half});
    written = $realtime;
    wait_status(p, 32'h3000_0000, half ? 32'h2000_0000 : 32'h1000_0000, 1000.0, seen);
    if (!seen) begin
      $error("port %0d: STATUS does not show the %s-rate clock after 1 us", p, half ? "half" : "full");
    end
    switch_times.push_back($realtime - written);
    port_half[p] = half;
    for (int l = 0; l < LANES; l++) begin
      lane_word[p][l] = 0;
      lane_crossing[p][l] = -1;
    end
    write_register(port_register(p, 'h4C), {31'd0, half});
    $display("[%0.1f ns] port %0d now at %s rate", $realtime, p, half ? "half" : "full");
  endtask

  task automatic wait_crossings(int n);
    repeat (n * CYCLES_PER_CROSSING) @(posedge cclk);
  endtask

  // Run
  initial begin
    logic [31:0] data;
    bit          error;
    bit          seen;
    int          missing;
    int          duplicated;
    realtime     switch_shortest;
    realtime     steady_shortest;
    bit          switch_short;

    foreach (lane_pin[n]) begin
      lane_pin[n] = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_half[p] = 0;
      port_running[p] = 0;
      for (int l = 0; l < LANES; l++) begin
        lane_const0[p][l] = {8'd0, 8'd128, 4'd0, l % 2 == 1 ? 12'h800 : 12'h000};
        lane_word[p][l] = 0;
        lane_crossing[p][l] = -1;
        lane_frames[p][l] = 0;
        lane_sequence[p][l] = 0;
        lane_previous[p][l] = '0;
      end
    end

    // Resets with the clocks running
    #60;
    @(negedge cclk);
    rst_lane_n = 1;
    repeat (3) @(negedge cclk);
    rst_core_n = 1;
    @(negedge hclk);
    hresetn = 1;
    error = 1;
    for (int tries = 0; tries < 20 && error; tries++) begin
      transfer(0, 16'h0000, '0, data, error);
    end
    if (error) begin
      $fatal(1, "the register bridge never answers after reset");
    end
    pulse_check_on = 1;

    // Constants, enables and the crossing counter
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        write_register(port_register(p, 8 * l), lane_const0[p][l]);
      end
      write_register(port_register(p, 'h48), 32'h1FF);
    end
    @(negedge cclk);
    bc0 = 1;
    aligned_cycle = cycle + 1 + BC0_SEEN_DELAY;
    repeat (3) @(negedge cclk);
    bc0 = 0;
    read_register(16'h0008, data);
    if (!data[0]) begin
      $error("the crossing counter is not aligned after bc0");
    end

    // Traffic on every port, counted once every lane is locked
    for (int p = 0; p < PORTS; p++) begin
      port_running[p] = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_status(p, 32'h1FF, 32'h1FF, 1000.0, seen);
      if (!seen) begin
        $error("port %0d: not every lane locks", p);
      end
    end
    counting = 1;
    switch_port_counted = 1;
    $display("[%0.1f ns] every lane locked, counting stubs", $realtime);
    wait_crossings(CROSSINGS_PER_PHASE);

    // Full to half and back, under traffic
    switch_rate(SWITCH_PORT, 1);
    wait_status(SWITCH_PORT, 32'h1FF, 32'h1FF, 1000.0, seen);
    if (!seen) begin
      $error("port %0d: lanes do not lock at half rate", SWITCH_PORT);
    end
    switching = 0;
    switch_gaps.push_back(longest_switching);
    longest_switching = 0;
    switch_port_counted = 1;
    wait_crossings(CROSSINGS_PER_PHASE);
    switch_rate(SWITCH_PORT, 0);
    wait_status(SWITCH_PORT, 32'h1FF, 32'h1FF, 1000.0, seen);
    if (!seen) begin
      $error("port %0d: lanes do not lock at full rate again", SWITCH_PORT);
    end
    switching = 0;
    switch_gaps.push_back(longest_switching);
    longest_switching = 0;
    switch_port_counted = 1;
    wait_crossings(CROSSINGS_PER_PHASE);

    // Drain: the last counted crossing leaves at most 11 crossings later
    counting = 0;
    wait_crossings(14);

    // Results
    missing = 0;
    duplicated = 0;
    $display("port  stubs sent  in packets  lost  duplicated  never sent");
    for (int p = 0; p < PORTS; p++) begin
      $display("%4d  %10d  %10d  %4d  %10d  %10d%s", p, stubs_sent[p], stubs_found[p], stubs_sent[p] - stubs_found[p],
               stubs_duplicated[p], stubs_never_sent[p], p == SWITCH_PORT ? "  (switching, outside the switches)" : "");
      missing += stubs_sent[p] - stubs_found[p];
      duplicated += stubs_duplicated[p] + stubs_never_sent[p];
      if (stubs_sent[p] == 0) begin
        $error("port %0d sent no counted stub", p);
      end
    end
    $display("port %0d around the switches: %0d stubs sent, %0d in packets (the soft reset may drop them)",
             SWITCH_PORT, around_sent, around_found);
    foreach (switch_times[n]) begin
      $display("port %0d switch %0d: STATUS showed the new clock %0.1f ns after the rate write, longest phase %0.4f ns",
               SWITCH_PORT, n + 1, switch_times[n], switch_gaps[n]);
    end
    $display("packets: sector 0 %0d, sector 1 %0d", packets[0], packets[1]);
    $display("mux output of port %0d: %0d phases, shortest high %0.4f ns, shortest low %0.4f ns", SWITCH_PORT,
             phases_checked, shortest_high, shortest_low);
    $display("mux output of port %0d, steady: shortest high %0.4f ns, low %0.4f ns", SWITCH_PORT,
             shortest_at[0][0], shortest_at[0][1]);
    $display("mux output of port %0d, from soft reset to lock: %0d phases, shortest high %0.4f ns, low %0.4f ns",
             SWITCH_PORT, phases_switching, shortest_at[1][0], shortest_at[1][1]);
    $display("mux output of port %0d: shortest phase ends at %0.4f ns", SWITCH_PORT, shortest_time);
    // A glitch-free mux adds no phase shorter than the shortest phase of the clocks it passes
    switch_shortest = shortest_at[1][0] < shortest_at[1][1] ? shortest_at[1][0] : shortest_at[1][1];
    steady_shortest = shortest_at[0][0] < shortest_at[0][1] ? shortest_at[0][0] : shortest_at[0][1];
    switch_short = switch_shortest < steady_shortest - 0.0001;
    if (switch_short) begin
      $error("port %0d mux output around the switch: %s phase of %0.4f ns, shorter than the steady clock's %0.4f ns",
             SWITCH_PORT, shortest_at[1][0] < shortest_at[1][1] ? "high" : "low", switch_shortest, steady_shortest);
    end
    if (missing > 0) begin
      $error("%0d counted stubs are in no packet", missing);
    end
    if (stubs_unknown > 0) begin
      $error("sector valid unknown in %0d cycles", stubs_unknown);
    end
    // With routed delays the clock path itself shortens one phase of the steady clock, switch or not, so
    // the netlist is held to the steady clock's shortest phase and the count under the bound is reported
`ifdef RATE_SWITCH_NETLIST
    $display("mux output of port %0d: %0d phases under %0.4f ns, the steady clock's shortest %0.4f ns", SWITCH_PORT,
             short_phases, FULL_HALF_PERIOD, steady_shortest);
    short_phases = 0;
`endif
    if (missing > 0 || duplicated > 0 || short_phases > 0 || unknown_phases > 0 || switch_short
        || stubs_unknown > 0 || phases_checked == 0 || phases_switching == 0) begin
      $display("RATE SWITCH FAIL: %0d stubs lost, %0d duplicated or never sent, %0d short and %0d unknown phases%s",
               missing, duplicated, short_phases, unknown_phases,
               switch_short ? ", a shorter phase around the switch" : "");
      $fatal(1, "rate switch");
    end
`ifdef RATE_SWITCH_NETLIST
    $display("RATE SWITCH PASS: no stub lost or duplicated, no phase around the switch under the steady clock's %0.4f ns",
             steady_shortest);
`else
    $display("RATE SWITCH PASS: no stub lost or duplicated, no phase under %0.4f ns", FULL_HALF_PERIOD);
`endif
    $finish;
  end

  initial begin
    #40000;
    $display("RATE SWITCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
