// Register bridge across hresetn at the top's pins, with cclk running, stopped and restarted
// (the interface's sections "AHB responses" and "Resets")
`timescale 1ns / 100fs

module bridge_reset_tb;

  localparam int ALL_LANES = 72;
  localparam int PORTS = 8;
  localparam real HCLK_HALF = 2.0;
  localparam real CCLK_HALF = 0.4455;
  localparam int TIMEOUT_FIRST = 60;    // an ERROR after this many wait cycles or more is the time-out ...
  localparam int TIMEOUT_LAST = 72;     // ... of 64 hclk cycles after the first data-phase cycle
  localparam int ACCESS_LIMIT = 200;
  localparam int SETTLE_CYCLES = 32;    // after cclk restarts, an access may end ERROR at once this long
  localparam int CORE_READY_LIMIT = 200;
  localparam int REGS = 17;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h5352_0001;
  localparam logic [15:0] PORT_STATUS_OFFSET = 16'h0054;

  // Clocks. hclk runs throughout; cclk stops at a chosen level on request and restarts on request, with
  // its phase set by the restart. Both word clocks of every port run, as the interface asks.
  logic hclk = 0;
  logic cclk = 0;
  logic lclk_full = 0;
  logic lclk_half = 0;

  initial begin
    #1.37;
    forever #(HCLK_HALF) hclk = ~hclk;
  end
  always #0.4455 lclk_full = ~lclk_full;
  always #0.891 lclk_half = ~lclk_half;

  bit     cclk_run = 1;
  logic   cclk_hold = 0;
  bit     cclk_resting = 0;
  longint cclk_rises = 0;
  longint rises_at_rest = 0;
  longint rises_at_hclk = 0;
  longint hcycle = 0;
  longint restart_cycle = 0;

  initial begin
    #0.23;
    forever begin
      if (!cclk_run && cclk === cclk_hold) begin
        cclk_resting = 1;
        rises_at_rest = cclk_rises;
        wait (cclk_run);
        cclk_resting = 0;
      end
      #(CCLK_HALF);
      if (cclk_run || cclk !== cclk_hold) begin
        cclk = ~cclk;
        if (cclk) begin
          cclk_rises++;
        end
      end
    end
  end

  always @(posedge hclk) begin
    hcycle++;
    rises_at_hclk = cclk_rises;
  end

  // A stop takes at most one more cclk edge, the one that brings cclk to its level
  task automatic stop_cclk(logic level);
    cclk_hold = level;
    cclk_run = 0;
  endtask

  task automatic restart_cclk();
    cclk_run = 1;
    restart_cycle = hcycle;
  endtask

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
    .tclk      (1'b0),
    .rst_core_n(rst_core_n),
    .rst_lane_n(rst_lane_n),
    .bc0       (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (18'd0),
    .scan_out  (scan_out)
  );

  // Verdict
  int    errors = 0;
  int    case_now = 0;
  int    round_now = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.2f ns, hclk cycle %0d, case %0d round %0d: %s", $realtime, hcycle, case_now, round_now,
               text);
    end
  endfunction

  initial begin
    #400_000;
    fail("time-out after 400 us, the run did not finish");
    $display("BRIDGE RESET FAIL: the run did not finish");
    $finish;
  end

  // Bus monitor, just after each rising hclk edge. With no data phase in progress (none taken, or hresetn
  // seen low at this edge) hreadyout is 1 and hresp 0, and hrdata is 0 in every cycle but the last cycle of
  // a read that ends OKAY.
  bit monitor_on = 0;
  bit data_phase = 0;
  bit data_phase_write = 0;

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      data_phase <= 0;
    end else if (hreadyout === 1'b1) begin
      data_phase <= hsel === 1'b1 && htrans[1] === 1'b1;
      data_phase_write <= hwrite;
    end
    #0.1;
    if (monitor_on) begin
      if ($isunknown({hreadyout, hresp, hrdata})) begin
        fail($sformatf("AHB outputs unknown: hreadyout %b, hresp %b, hrdata %h", hreadyout, hresp, hrdata));
      end else if (!data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("no transfer taken, but hreadyout %b and hresp %b (hresetn %b)", hreadyout, hresp, hresetn));
      end else if (hrdata !== 32'h0 && !(data_phase && !data_phase_write && hreadyout && !hresp)) begin
        fail($sformatf("hrdata %08h outside the last cycle of a read that ends OKAY", hrdata));
      end
    end
  end

  // Register pool: ORBIT_OFFSET, SECTOR_BOUNDARY of every port, LANE_CONST0 of lane p of port p
  logic [31:0] shadow [REGS];
  logic [31:0] maybe [REGS][$];
  string       owner [logic [31:0]];
  int          serial = 0;

  function automatic logic [15:0] reg_address(int r);
    if (r == 0) begin
      return 16'h0004;
    end else if (r <= PORTS) begin
      return 16'h8050 + 16'(16'h100 * (r - 1));
    end
    return 16'h8000 + 16'(16'h100 * (r - 1 - PORTS)) + 16'(8 * (r - 1 - PORTS));
  endfunction

  function automatic string reg_name(int r);
    if (r == 0) begin
      return "ORBIT_OFFSET (0004)";
    end else if (r <= PORTS) begin
      return $sformatf("SECTOR_BOUNDARY of port %0d (%04h)", r - 1, reg_address(r));
    end
    return $sformatf("LANE_CONST0 of port %0d lane %0d (%04h)", r - 1 - PORTS, r - 1 - PORTS, reg_address(r));
  endfunction

  function automatic logic [31:0] reset_value(int r);
    return r >= 1 && r <= PORTS ? 32'h0000_0800 : 32'h0;
  endfunction

  // A value that no other write of the run gives, within the register's fields (11:0, and 23:16 of LANE_CONST0)
  function automatic logic [31:0] fresh_value(int r);
    logic [31:0] v;
    serial++;
    v = r > PORTS ? {8'd0, 8'(serial * 7 + 3), 4'd0, 12'(serial)} : {20'd0, 12'(serial)};
    owner[v] = $sformatf("write %0d, to %s", serial, reg_name(r));
    return v;
  endfunction

  function automatic string whose(logic [31:0] v);
    if (owner.exists(v)) begin
      return owner[v];
    end else if (v == ID_VALUE) begin
      return "the ID register";
    end else if (v == 32'h0) begin
      return "a reset value, or a write's answer";
    end else if (v == 32'h0000_0800) begin
      return "the reset value of SECTOR_BOUNDARY";
    end
    return "no write of this bench";
  endfunction

  // An OKAY read of register r: its value, or one that an unsettled write of it may have left
  int unsettled_taken = 0;
  int unsettled_not_taken = 0;

  function automatic void check_read(int r, logic [31:0] data, string what);
    if (data === shadow[r]) begin
      unsettled_not_taken += maybe[r].size();
      maybe[r].delete();
      return;
    end
    for (int k = 0; k < maybe[r].size(); k++) begin
      if (data === maybe[r][k]) begin
        shadow[r] = data;
        unsettled_taken++;
        unsettled_not_taken += maybe[r].size() - 1;
        maybe[r].delete();
        return;
      end
    end
    fail($sformatf("%s returned %08h (%s), expected %08h%s", what, data, whose(data), shadow[r],
                   maybe[r].size() > 0 ? $sformatf(" or %0d unsettled write(s)", maybe[r].size()) : ""));
    // One finding a fault: the next read of the register may show either value, whether this read was stale
    // or the register lost a write
    maybe[r].delete();
    maybe[r].push_back(shadow[r]);
    shadow[r] = data;
  endfunction

  // AHB master. Each cycle starts drive_delay after a rising hclk edge: the bench drives there and reads
  // the slave's outputs for that cycle.
  real drive_delay = 0.2;

  task automatic next_cycle();
    @(posedge hclk);
    #(drive_delay);
  endtask

  typedef struct {
    bit          ended;
    bit          error;
    int          waits;
    logic [31:0] rdata;
    longint      cclk_edges;
    longint      end_cycle;
    longint      okay_rises;
    longint      address_rises;
  } result_t;

  // One transfer, address phase in the current cycle. It returns in the cycle after the last one of the
  // response, or in data-phase cycle abandon_at if no response has come by then (the caller gives hresetn
  // in that cycle). stop_at_okay stops cclk in the cycle where hreadyout rises for an OKAY.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] value,
                          input int abandon_at, input bit stop_at_okay, input logic stop_level,
                          output result_t res);
    longint edges_at_address;
    res.ended = 0;
    res.error = 0;
    res.waits = 0;
    res.rdata = '0;
    res.cclk_edges = 0;
    res.end_cycle = 0;
    res.okay_rises = 0;
    res.address_rises = 0;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    next_cycle();
    edges_at_address = rises_at_hclk;
    res.address_rises = edges_at_address;
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? value : 32'h0;
    forever begin
      if (hresp === 1'b1) begin
        if (hreadyout !== 1'b0) begin
          fail($sformatf("ERROR response to %04h without its first cycle (hreadyout %b)", address, hreadyout));
        end
        res.cclk_edges = rises_at_hclk - edges_at_address;
        next_cycle();
        if (hresp !== 1'b1 || hreadyout !== 1'b1) begin
          fail($sformatf("ERROR response to %04h is not two cycles (hresp %b, hreadyout %b)", address, hresp,
                         hreadyout));
        end
        res.ended = 1;
        res.error = 1;
        break;
      end
      if (hreadyout === 1'b1) begin
        res.ended = 1;
        res.rdata = hrdata;
        res.cclk_edges = rises_at_hclk - edges_at_address;
        res.okay_rises = rises_at_hclk;
        if (stop_at_okay) begin
          stop_cclk(stop_level);
        end
        break;
      end
      if (res.waits == abandon_at || res.waits >= ACCESS_LIMIT) begin
        res.cclk_edges = rises_at_hclk - edges_at_address;
        res.end_cycle = hcycle;
        hwdata = '0;
        return;
      end
      next_cycle();
      res.waits++;
    end
    res.end_cycle = hcycle;
    next_cycle();
    hwdata = '0;
  endtask

  // hresetn low over two rising hclk edges, released in the cycle that this returns in. The old access,
  // if any, is abandoned: the bus is idle while hresetn is low.
  task automatic hresetn_pulse(int edges = 2);
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = '0;
    hresetn = 0;
    repeat (edges) next_cycle();
    hresetn = 1;
  endtask

  // Rules on how an access ended. expect_okay: cclk ran throughout. expect_error: cclk stopped throughout.
  // An OKAY needs the cclk side to see the request through its synchronizer, and so two cclk edges at least
  // after the hclk edge that took the address.
  function automatic bit ended_as_allowed(string what, bit write, result_t res, bit expect_okay, bit expect_error);
    string data;
    data = write ? "" : $sformatf(", hrdata %08h: %s", res.rdata, whose(res.rdata));
    if (!res.ended) begin
      fail($sformatf("%s never ended (%0d wait cycles, hreadyout %b, hresp %b)", what, res.waits, hreadyout, hresp));
      return 0;
    end
    if (!res.error && res.cclk_edges <= 1 && !expect_error) begin
      fail($sformatf("%s ended OKAY after %0d wait cycles with cclk stopped (%0d cclk edges since its address was taken%s)",
                     what, res.waits, res.cclk_edges, data));
      return 0;
    end
    if (res.error && res.waits != 0 && (res.waits < TIMEOUT_FIRST || res.waits > TIMEOUT_LAST)) begin
      fail($sformatf("%s ended ERROR after %0d wait cycles, neither at once nor at the 64-cycle time-out", what,
                     res.waits));
      return 0;
    end
    if (expect_okay && res.error) begin
      fail($sformatf("%s ended ERROR after %0d wait cycles with cclk running", what, res.waits));
      return 0;
    end
    if (expect_error && !res.error) begin
      fail($sformatf("%s ended OKAY after %0d wait cycles with cclk stopped (%0d cclk edges since its address was taken%s)",
                     what, res.waits, res.cclk_edges, data));
      return 0;
    end
    return 1;
  endfunction

  // The effect on the model of an access that has ended (or been cut off by hresetn)
  function automatic void take_effect(string what, bit write, int r, logic [31:0] value, result_t res);
    if (write) begin
      if (res.ended && !res.error) begin
        shadow[r] = value;
        maybe[r].delete();
      end else if (!res.ended || res.waits != 0) begin
        maybe[r].push_back(value);
      end
    end else if (res.ended && !res.error) begin
      check_read(r, res.rdata, what);
    end
  endfunction

  // +verbose: one line an access of the rounds
  bit verbose = 0;

  function automatic void trace(string what, result_t res);
    if (verbose && case_now > 0) begin
      $display("  case %0d round %0d, cycle %0d: %s %s after %0d wait cycles, %0d cclk edges since its address%s",
               case_now, round_now, res.end_cycle, what,
               !res.ended ? "cut off by hresetn" : res.error ? "ERROR" : "OKAY", res.waits, res.cclk_edges,
               res.ended && !res.error ? $sformatf(", hrdata %08h", res.rdata) : "");
    end
  endfunction

  function automatic string access_name(bit write, int r, logic [31:0] value);
    return write ? $sformatf("write of %08h to %s", value, reg_name(r)) : $sformatf("read of %s", reg_name(r));
  endfunction

  // A register access with cclk running. Within SETTLE_CYCLES of a cclk restart it may end ERROR at once,
  // and is then repeated; otherwise it must end OKAY.
  int refused_after_restart [6];
  int last_refusal [6];

  task automatic settled_access(bit write, int r, string why);
    result_t res;
    logic [31:0] value;
    string what;
    forever begin
      value = write ? fresh_value(r) : 32'h0;
      what = $sformatf("%s %s", why, access_name(write, r, value));
      transfer(write, reg_address(r), value, ACCESS_LIMIT, 0, 0, res);
      if (res.ended && res.error && res.waits == 0 && res.end_cycle - restart_cycle <= SETTLE_CYCLES) begin
        refused_after_restart[case_now]++;
        if (res.end_cycle - restart_cycle > last_refusal[case_now]) begin
          last_refusal[case_now] = int'(res.end_cycle - restart_cycle);
        end
        trace($sformatf("%s refused at once %0d hclk cycles after the cclk restart:", why, res.end_cycle - restart_cycle),
              res);
        continue;
      end
      void'(ended_as_allowed(what, write, res, 1, 0));
      take_effect(what, write, r, value, res);
      trace(what, res);
      break;
    end
  endtask

  // Every register that a round touched, and one more, read back with cclk running
  task automatic read_back(int regs [$]);
    foreach (regs[k]) begin
      settled_access(0, regs[k], "read-back:");
    end
  endtask

  // Counts a case
  int rounds [6];
  int new_reads [6];
  int new_writes [6];
  int new_okay [6];
  int new_error_at_once [6];
  int new_error_timeout [6];
  int old_in_flight [6];
  int restart_okay_first [6];

  task automatic count_new(bit write, result_t res);
    if (write) begin
      new_writes[case_now]++;
    end else begin
      new_reads[case_now]++;
    end
    if (res.ended && !res.error) begin
      new_okay[case_now]++;
    end else if (res.ended && res.waits == 0) begin
      new_error_at_once[case_now]++;
    end else if (res.ended) begin
      new_error_timeout[case_now]++;
    end
  endtask

  // Registers of a round: old, new, a third for the write after the restart, and one more to read back
  function automatic int pick(int k);
    return (case_now * 5 + round_now * 3 + k * (1 + round_now % 4)) % REGS;
  endfunction

  task automatic round_registers(output int r_old, output int r_new, output int r_after, output int r_other);
    r_old = pick(0);
    r_new = (r_old + 1 + round_now % (REGS - 3)) % REGS;
    r_after = (r_new + 1 + round_now % 5) % REGS;
    if (r_after == r_old) begin
      r_after = (r_after + 1) % REGS;
    end
    r_other = (r_old + REGS / 2) % REGS;
  endtask

  // The old access with cclk stopped at stop_from_address ns after its address phase is driven (when >= 0)
  task automatic old_access(bit write, int r, int abandon_at, real stop_from_address, logic stop_level,
                            bit stop_at_okay, output result_t res, output logic [31:0] value);
    string what;
    value = write ? fresh_value(r) : 32'h0;
    what = $sformatf("old %s", access_name(write, r, value));
    if (stop_from_address >= 0.0) begin
      fork
        begin
          #(stop_from_address);
          stop_cclk(stop_level);
        end
      join_none
    end
    transfer(write, reg_address(r), value, abandon_at, stop_at_okay, stop_level, res);
    if (res.ended) begin
      void'(ended_as_allowed(what, write, res, 0, 0));
    end else begin
      old_in_flight[case_now]++;
    end
    take_effect(what, write, r, value, res);
    trace(what, res);
  endtask

  // The new access, in the first cycle after hresetn's release
  task automatic new_access(bit write, int r, bit expect_okay, bit expect_error, int restart_after,
                            output result_t res);
    logic [31:0] value;
    string what;
    value = write ? fresh_value(r) : 32'h0;
    what = $sformatf("first access after hresetn, %s,", access_name(write, r, value));
    if (restart_after >= 0) begin
      fork
        begin
          repeat (restart_after + 1) @(posedge hclk);
          #(HCLK_HALF * 0.7);
          restart_cclk();
        end
      join_none
    end
    transfer(write, reg_address(r), value, ACCESS_LIMIT, 0, 0, res);
    count_new(write, res);
    void'(ended_as_allowed(what, write, res, expect_okay, expect_error));
    take_effect(what, write, r, value, res);
    trace(what, res);
  endtask

  // After a restart of cclk: accesses of three registers, a write among them, all OKAY after a few
  // refusals at once at most, each with its own register's data
  task automatic after_restart(bit write_first, int r_new, int r_old, int r_after);
    if (write_first) begin
      settled_access(1, r_after, "after the restart:");
      settled_access(0, r_new, "after the restart:");
    end else begin
      settled_access(0, r_new, "after the restart:");
      settled_access(1, r_after, "after the restart:");
    end
    settled_access(0, r_after, "after the restart:");
    settled_access(0, r_old, "after the restart:");
  endtask

  task automatic wait_cycles(int n);
    repeat (n) next_cycle();
  endtask

  // Checks on the bench's own timing: a stop meant to come before the cclk side can see the request
  function automatic void check_early_stop(longint rises_at_address_edge);
    if (!cclk_resting) begin
      fail("bench: cclk is not at rest when hresetn is given");
    end else if (rises_at_rest - rises_at_address_edge > 1) begin
      fail($sformatf("bench: cclk stopped %0d rising edges after the address was taken, not before the cclk side could see the request",
                     rises_at_rest - rises_at_address_edge));
    end
  endfunction

  // Case 1: cclk running, hresetn while the old access is in flight, the new access must end OKAY
  task automatic case_running(int round);
    result_t old_res;
    result_t new_res;
    logic [31:0] old_value;
    int r_old, r_new, r_after, r_other;
    bit old_write;
    bit new_write;
    case_now = 1;
    round_now = round;
    rounds[1]++;
    round_registers(r_old, r_new, r_after, r_other);
    old_write = round % 2;
    new_write = (round / 2) % 2 ? old_write : !old_write;
    drive_delay = round % 8 < 4 ? 0.2 : 2.0;
    wait_cycles(2 + round % 3);
    old_access(old_write, r_old, round % 4 + (round >= 8 ? 2 : 0), -1.0, 0, 0, old_res, old_value);
    hresetn_pulse(round < 8 ? 2 : 1);
    new_access(new_write, r_new, 1, 0, -1, new_res);
    wait_cycles(1);
    read_back('{r_new, r_old, r_other});
  endtask

  // Case 2 and 3: cclk stopped before the cclk side can see the old request. Case 2 keeps it stopped through
  // the new access, case 3 restarts it within the new access.
  real EARLY_STOP [4] = '{0.1, 1.9, 4.05, 4.3};  // after the cycle start: address phase, then data phase

  task automatic case_stopped_early(int which, int round, int restart_after);
    result_t old_res;
    result_t new_res;
    result_t extra_res;
    logic [31:0] old_value;
    int r_old, r_new, r_after, r_other;
    bit old_write;
    bit new_write;
    logic level;
    real stop_at;
    case_now = which;
    round_now = round;
    rounds[which]++;
    round_registers(r_old, r_new, r_after, r_other);
    old_write = round % 2;
    new_write = !old_write;
    level = (round / 2) % 2;
    drive_delay = (round / 4) % 2 ? 2.0 : 0.2;
    // From the cycle start at drive_delay: the address is taken at the edge 4 - drive_delay ns later
    stop_at = EARLY_STOP[round % 4] < 2.0 ? EARLY_STOP[round % 4] : EARLY_STOP[round % 4] - drive_delay;
    wait_cycles(2 + round % 3);
    old_access(old_write, r_old, (round * 7) % 12, stop_at, level, 0, old_res, old_value);
    hresetn_pulse();
    check_early_stop(old_res.address_rises);
    new_access(new_write, r_new, 0, which == 2, which == 3 ? restart_after : -1, new_res);
    if (which == 2) begin
      // Still stopped: one more access, which must not end OKAY either
      if (round % 2) begin
        logic [31:0] value;
        string what;
        value = new_write ? 32'h0 : fresh_value(r_other);
        what = $sformatf("second access with cclk stopped, %s,", access_name(!new_write, r_other, value));
        transfer(!new_write, reg_address(r_other), value, ACCESS_LIMIT, 0, 0, extra_res);
        void'(ended_as_allowed(what, !new_write, extra_res, 0, 1));
        take_effect(what, !new_write, r_other, value, extra_res);
        trace(what, extra_res);
      end
      wait_cycles(1 + (round * 5) % 11);
      restart_cclk();
      wait_cycles(round % 3);
      after_restart(round % 2 == 0, r_new, r_old, r_after);
    end else begin
      while (!cclk_run) begin
        next_cycle();
      end
      wait_cycles(2);
      // A write after everything runs, and the read-back of the new access's register
      settled_access(1, r_after, "after the restart:");
      settled_access(0, r_after, "after the restart:");
    end
    read_back('{r_new, r_old, r_other});
  endtask

  // Case 4: cclk stopped at the edge where the old access ends OKAY, its acknowledge still up
  task automatic case_stopped_after_ack(int round);
    result_t old_res;
    result_t new_res;
    logic [31:0] old_value;
    int r_old, r_new, r_after, r_other;
    bit old_write;
    bit new_write;
    case_now = 4;
    round_now = round;
    rounds[4]++;
    round_registers(r_old, r_new, r_after, r_other);
    old_write = round % 2;
    new_write = !old_write;
    drive_delay = 0.2;
    wait_cycles(2 + round % 3);
    old_access(old_write, r_old, ACCESS_LIMIT, -1.0, (round / 2) % 2, 1, old_res, old_value);
    if (!old_res.ended || old_res.error) begin
      fail("bench: the old access did not end OKAY, so cclk did not stop after its acknowledge");
    end else if (rises_at_rest - old_res.okay_rises > 1) begin
      fail($sformatf("bench: cclk stopped %0d rising edges after the old access ended OKAY",
                     rises_at_rest - old_res.okay_rises));
    end
    hresetn_pulse();
    new_access(new_write, r_new, 0, 1, -1, new_res);
    wait_cycles(1 + round);
    restart_cclk();
    wait_cycles(round % 2);
    after_restart(round % 2 == 1, r_new, r_old, r_after);
    read_back('{r_new, r_old, r_other});
  endtask

  // Case 5: cclk stopped anywhere in the old access, which is abandoned later if it has not ended
  real ANY_STOP [4] = '{0.3, 1.1, 2.5, 3.6};

  task automatic case_stopped_anywhere(int round);
    result_t old_res;
    result_t new_res;
    logic [31:0] old_value;
    int r_old, r_new, r_after, r_other;
    bit old_write;
    bit new_write;
    int stop_cycle;
    case_now = 5;
    round_now = round;
    rounds[5]++;
    round_registers(r_old, r_new, r_after, r_other);
    old_write = (round / 2) % 2;
    new_write = round % 2;
    drive_delay = round % 3 == 2 ? 2.0 : 0.2;
    stop_cycle = 1 + round % 6;
    wait_cycles(2 + round % 3);
    old_access(old_write, r_old, stop_cycle + 2, 4.0 * stop_cycle + ANY_STOP[round % 4], round % 2, 0, old_res,
               old_value);
    while (!cclk_resting) begin
      next_cycle();
    end
    hresetn_pulse();
    new_access(new_write, r_new, 0, 1, -1, new_res);
    wait_cycles(2);
    restart_cclk();
    after_restart(round % 2 == 0, r_new, r_old, r_after);
    read_back('{r_new, r_old, r_other});
  endtask

  // Bring-up, as the integration notes give it
  task automatic bring_up();
    result_t res;
    longint start;
    drive_delay = 0.2;
    #50;
    rst_lane_n = 1;
    repeat (3) @(posedge cclk);
    rst_core_n = 1;
    next_cycle();
    hresetn = 1;
    monitor_on = 1;
    start = hcycle;
    forever begin
      transfer(0, ID_ADDRESS, 32'h0, ACCESS_LIMIT, 0, 0, res);
      if (res.ended && !res.error) begin
        break;
      end
      if (!res.ended || res.waits != 0 || hcycle > start + CORE_READY_LIMIT) begin
        fail($sformatf("bring-up: read of ID does not end OKAY (ended %b, waits %0d) %0d hclk cycles after reset",
                       res.ended, res.waits, hcycle - start));
        return;
      end
    end
    if (res.rdata !== ID_VALUE) begin
      fail($sformatf("bring-up: ID reads %08h, expected %08h", res.rdata, ID_VALUE));
    end
    // SECTOR_BOUNDARY and LANE_CONST0 take writes only while the port's lanes are idle
    for (int p = 0; p < PORTS; p++) begin
      int tries;
      tries = 0;
      forever begin
        transfer(0, 16'h8000 + 16'(16'h100 * p) + PORT_STATUS_OFFSET, 32'h0, ACCESS_LIMIT, 0, 0, res);
        if (res.ended && !res.error && res.rdata[24:16] == 9'h1FF) begin
          break;
        end
        tries++;
        if (tries > 50) begin
          fail($sformatf("bring-up: port %0d STATUS %08h, its lanes are not idle", p, res.rdata));
          break;
        end
      end
    end
    restart_cycle = hcycle - SETTLE_CYCLES - 1;
    for (int r = 0; r < REGS; r++) begin
      shadow[r] = reset_value(r);
      settled_access(0, r, "bring-up: reset value,");
    end
    for (int r = 0; r < REGS; r++) begin
      settled_access(1, r, "bring-up:");
    end
    for (int r = 0; r < REGS; r++) begin
      settled_access(0, r, "bring-up: read-back,");
    end
  endtask

  int restart_within [10] = '{0, 1, 2, 4, 8, 16, 32, 48, 60, 3};

  initial begin
    string text;
    int bring_up_errors;
    case_now = 0;
    round_now = 0;
    verbose = $test$plusargs("verbose");
    bring_up();
    bring_up_errors = errors;
    $display("bridge reset: bring-up done at %0.1f ns, %0d register values written and read back", $realtime, REGS);
    for (int k = 0; k < 12; k++) begin
      case_running(k);
    end
    for (int k = 0; k < 8; k++) begin
      case_stopped_early(2, k, -1);
    end
    for (int k = 0; k < 10; k++) begin
      case_stopped_early(3, k, restart_within[k]);
    end
    for (int k = 0; k < 4; k++) begin
      case_stopped_after_ack(k);
    end
    for (int k = 0; k < 6; k++) begin
      case_stopped_anywhere(k);
    end
    for (int c = 1; c <= 5; c++) begin
      $display("bridge reset: case %0d, %0d rounds, old access in flight at hresetn in %0d; first access after hresetn: %0d reads, %0d writes, %0d OKAY, %0d ERROR at once, %0d ERROR at the time-out; %0d refusals at once after a cclk restart, the last %0d hclk cycles after it",
               c, rounds[c], old_in_flight[c], new_reads[c], new_writes[c], new_okay[c], new_error_at_once[c],
               new_error_timeout[c], refused_after_restart[c], last_refusal[c]);
    end
    $display("bridge reset: writes cut off by hresetn or ended ERROR at the time-out, read back later: %0d took effect, %0d did not",
             unsettled_taken, unsettled_not_taken);
    text = $sformatf("case 1 (cclk running, 4 rounds with hresetn low for one edge) %0d/%0d OKAY, case 2 (stopped before the acknowledge) %0d/%0d ERROR, case 3 (restart within the access) %0d OKAY %0d ERROR, case 4 (stopped after the acknowledge) %0d/%0d ERROR, case 5 (stopped anywhere) %0d/%0d ERROR; %0d writes, %0d errors, %0.1f ns",
                     new_okay[1], rounds[1], new_error_at_once[2] + new_error_timeout[2], rounds[2], new_okay[3],
                     new_error_at_once[3] + new_error_timeout[3], new_error_at_once[4] + new_error_timeout[4],
                     rounds[4], new_error_at_once[5] + new_error_timeout[5], rounds[5], serial, errors, $realtime);
    if (errors == 0) begin
      $display("BRIDGE RESET PASS: %s", text);
    end else begin
      $display("BRIDGE RESET FAIL: %s", text);
    end
    $finish;
  end

endmodule
