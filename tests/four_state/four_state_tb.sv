// Four-state run from an unknown start: after the resets have acted, no output of the top may be unknown or
// off the value the interface gives it
`timescale 1ns / 100fs

module four_state_tb;

  // Pins
  logic        cclk = 0;
  logic        hclk = 0;
  logic        tclk = 0;
  logic [7:0]  lclk_full = '0;
  logic [7:0]  lclk_half = '0;
  logic [7:0]  lane [72];
  logic [63:0] sector0_data;
  logic [4:0]  sector0_slot;
  logic        sector0_valid;
  logic        sector0_last;
  logic [63:0] sector1_data;
  logic [4:0]  sector1_slot;
  logic        sector1_valid;
  logic        sector1_last;
  logic        hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        hresetn = 1;
  logic        rst_core_n = 1;
  logic        rst_lane_n = 1;
  logic [17:0] scan_out;

  initial begin
    foreach (lane[n]) begin
      lane[n] = '0;
    end
  end

  dalkey_ssr dut (
    .lane0_data (lane[0]),  .lane1_data (lane[1]),  .lane2_data (lane[2]),  .lane3_data (lane[3]),
    .lane4_data (lane[4]),  .lane5_data (lane[5]),  .lane6_data (lane[6]),  .lane7_data (lane[7]),
    .lane8_data (lane[8]),  .lane9_data (lane[9]),  .lane10_data(lane[10]), .lane11_data(lane[11]),
    .lane12_data(lane[12]), .lane13_data(lane[13]), .lane14_data(lane[14]), .lane15_data(lane[15]),
    .lane16_data(lane[16]), .lane17_data(lane[17]), .lane18_data(lane[18]), .lane19_data(lane[19]),
    .lane20_data(lane[20]), .lane21_data(lane[21]), .lane22_data(lane[22]), .lane23_data(lane[23]),
    .lane24_data(lane[24]), .lane25_data(lane[25]), .lane26_data(lane[26]), .lane27_data(lane[27]),
    .lane28_data(lane[28]), .lane29_data(lane[29]), .lane30_data(lane[30]), .lane31_data(lane[31]),
    .lane32_data(lane[32]), .lane33_data(lane[33]), .lane34_data(lane[34]), .lane35_data(lane[35]),
    .lane36_data(lane[36]), .lane37_data(lane[37]), .lane38_data(lane[38]), .lane39_data(lane[39]),
    .lane40_data(lane[40]), .lane41_data(lane[41]), .lane42_data(lane[42]), .lane43_data(lane[43]),
    .lane44_data(lane[44]), .lane45_data(lane[45]), .lane46_data(lane[46]), .lane47_data(lane[47]),
    .lane48_data(lane[48]), .lane49_data(lane[49]), .lane50_data(lane[50]), .lane51_data(lane[51]),
    .lane52_data(lane[52]), .lane53_data(lane[53]), .lane54_data(lane[54]), .lane55_data(lane[55]),
    .lane56_data(lane[56]), .lane57_data(lane[57]), .lane58_data(lane[58]), .lane59_data(lane[59]),
    .lane60_data(lane[60]), .lane61_data(lane[61]), .lane62_data(lane[62]), .lane63_data(lane[63]),
    .lane64_data(lane[64]), .lane65_data(lane[65]), .lane66_data(lane[66]), .lane67_data(lane[67]),
    .lane68_data(lane[68]), .lane69_data(lane[69]), .lane70_data(lane[70]), .lane71_data(lane[71]),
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
    .bc0       (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (18'd0),
    .scan_out  (scan_out)
  );

  // Clocks, running from the start. Each word clock has its own phase so that the ports do not share edges.
  always #0.4455 cclk = ~cclk;
  always #2.0 hclk = ~hclk;
  always #5.0 tclk = ~tclk;

  for (genvar p = 0; p < 8; p++) begin : word_clocks
    initial begin
      #(0.05 * p);
      forever #0.4455 lclk_full[p] = ~lclk_full[p];
    end
    initial begin
      #(0.11 * p);
      forever #0.891 lclk_half[p] = ~lclk_half[p];
    end
  end

  // Reset synchronizers start asserted
  // A synchronous reset whose condition is still unknown takes the else branch in simulation, so a register
  // behind a synchronizer that starts unknown is loaded with known values before the reset reaches it, and a
  // missing reset would go unseen. The synchronizers are therefore deposited in their reset state, which is
  // one of their power-up states, and every register behind them meets the reset while still unknown.
`define FOUR_STATE_PORT_RESETS(PORT) \
    dut.PORT.u_reset_core.sync_stage1 = 1'b0; \
    dut.PORT.u_reset_core.sync_stage2 = 1'b0; \
    dut.PORT.core_reset = 1'b1; \
    dut.PORT.u_reset_lane.sync_stage1 = 1'b0; \
    dut.PORT.u_reset_lane.sync_stage2 = 1'b0; \
    dut.PORT.lane_reset = 1'b1;

  initial begin
    dut.u_core_reset_sync.sync_stage1 = 1'b0;
    dut.u_core_reset_sync.sync_stage2 = 1'b0;
    `FOUR_STATE_PORT_RESETS(u_port0)
    `FOUR_STATE_PORT_RESETS(u_port1)
    `FOUR_STATE_PORT_RESETS(u_port2)
    `FOUR_STATE_PORT_RESETS(u_port3)
    `FOUR_STATE_PORT_RESETS(u_port4)
    `FOUR_STATE_PORT_RESETS(u_port5)
    `FOUR_STATE_PORT_RESETS(u_port6)
    `FOUR_STATE_PORT_RESETS(u_port7)
  end

  // Where reset has acted: the stream outputs from the fourth cclk edge after rst_core_n falls, the AHB
  // outputs from the first hclk edge that samples hresetn low. Nothing is judged before.
  int  cclk_edges_in_reset = 0;
  bit  core_reset_acted = 0;
  bit  ahb_reset_acted = 0;
  int  unknown_count = 0;
  int  checked_cycles = 0;

  always @(posedge cclk) begin
    if (!rst_core_n) begin
      cclk_edges_in_reset <= cclk_edges_in_reset + 1;
      if (cclk_edges_in_reset >= 3) begin
        core_reset_acted <= 1;
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      ahb_reset_acted <= 1;
    end
  end

  task automatic report_unknown(string name, logic [63:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("[%0.3f ns] %s is unknown (%h)", $realtime, name, value);
    end
  endtask

  always @(negedge cclk) begin
    if (core_reset_acted) begin
      checked_cycles++;
      if ($isunknown(sector0_valid)) report_unknown("sector0_valid", 64'(sector0_valid));
      if ($isunknown(sector0_last)) report_unknown("sector0_last", 64'(sector0_last));
      if ($isunknown(sector0_slot)) report_unknown("sector0_slot", 64'(sector0_slot));
      if ($isunknown(sector0_data)) report_unknown("sector0_data", sector0_data);
      if ($isunknown(sector1_valid)) report_unknown("sector1_valid", 64'(sector1_valid));
      if ($isunknown(sector1_last)) report_unknown("sector1_last", 64'(sector1_last));
      if ($isunknown(sector1_slot)) report_unknown("sector1_slot", 64'(sector1_slot));
      if ($isunknown(sector1_data)) report_unknown("sector1_data", sector1_data);
      if ($isunknown(scan_out)) report_unknown("scan_out", 64'(scan_out));
    end
  end

  always @(negedge hclk) begin
    if (ahb_reset_acted) begin
      if ($isunknown(hreadyout)) report_unknown("hreadyout", 64'(hreadyout));
      if ($isunknown(hresp)) report_unknown("hresp", 64'(hresp));
      if ($isunknown(hrdata)) report_unknown("hrdata", 64'(hrdata));
    end
  end

  // Reset values
  // While the resets hold, the stream and AHB outputs must also have the values the interface gives them,
  // and data, slot and hrdata must rest at 0 outside the words and reads that carry them.
  bit core_reset_held = 0;
  bit read_data_phase = 0;
  int wrong_count = 0;

  always @(posedge cclk) begin
    core_reset_held <= rst_core_n === 1'b0 && cclk_edges_in_reset >= 3;
  end

  always @(posedge hclk) begin
    if (hreadyout === 1'b1) begin
      read_data_phase <= hsel && htrans[1] && !hwrite;
    end
  end

  task automatic report_wrong(string name, logic [63:0] value, string rule);
    wrong_count++;
    if (wrong_count <= 20) begin
      $error("[%0.3f ns] %s is %0h, %s", $realtime, name, value, rule);
    end
  endtask

  always @(negedge cclk) begin
    if (core_reset_held) begin
      if (sector0_valid !== 1'b0) report_wrong("sector0_valid", 64'(sector0_valid), "not 0 in the core reset");
      if (sector1_valid !== 1'b0) report_wrong("sector1_valid", 64'(sector1_valid), "not 0 in the core reset");
    end
    if (core_reset_acted && sector0_valid === 1'b0 && (sector0_data !== '0 || sector0_slot !== '0)) begin
      report_wrong("sector0_data", sector0_data, "not at rest with sector0_valid 0");
    end
    if (core_reset_acted && sector1_valid === 1'b0 && (sector1_data !== '0 || sector1_slot !== '0)) begin
      report_wrong("sector1_data", sector1_data, "not at rest with sector1_valid 0");
    end
  end

  always @(negedge hclk) begin
    if (ahb_reset_acted && hresetn === 1'b0) begin
      if (hreadyout !== 1'b1) report_wrong("hreadyout", 64'(hreadyout), "not 1 in the AHB reset");
      if (hresp !== 1'b0) report_wrong("hresp", 64'(hresp), "not 0 in the AHB reset");
    end
    if (ahb_reset_acted && hrdata !== '0 && !(read_data_phase && hreadyout === 1'b1)) begin
      report_wrong("hrdata", 64'(hrdata), "not 0 outside a read's last cycle");
    end
  end

  // AHB-Lite read or write of one word, started at a falling edge of hclk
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

  // Run
  initial begin
    logic [31:0] data;
    bit          error;

    // Resets fall before the first clock edge, so that no register has left its unknown start when they act.
    // The asynchronous ones stay low with the clocks running for longer than the interface's minimum
    // (16 ns for rst_core_n, 12 ns for rst_lane_n), and hresetn is released on a falling hclk edge.
    #0.1;
    rst_core_n = 0;
    rst_lane_n = 0;
    hresetn = 0;
    #60;
    @(negedge cclk);
    rst_lane_n = 1;
    repeat (3) @(negedge cclk);
    rst_core_n = 1;
    @(negedge hclk);
    hresetn = 1;

    // The bridge refuses accesses until the core reset has passed its synchronizer
    error = 1;
    for (int tries = 0; tries < 20 && error; tries++) begin
      transfer(0, 16'h0000, '0, data, error);
    end
    if (error || data !== 32'h5352_0001) begin
      $error("ID reads %h after reset", data);
    end

    // A port register and a port status, so that hrdata carries data from both register blocks
    transfer(1, 16'h8300 + 16'h4C, 32'h1, data, error);
    transfer(0, 16'h8300 + 16'h4C, '0, data, error);
    if (error || data !== 32'h1) begin
      $error("port 3 CONTROL reads %h after a write of 1", data);
    end
    transfer(0, 16'h8300 + 16'h54, '0, data, error);

    #2000;
    if (checked_cycles < 1000) begin
      $error("only %0d cclk cycles were checked", checked_cycles);
    end
    if (unknown_count > 0 || wrong_count > 0 || !core_reset_acted || !ahb_reset_acted) begin
      $display("FOUR-STATE FAIL: %0d unknown and %0d wrong outputs after reset", unknown_count, wrong_count);
      $fatal(1, "unknown outputs after reset");
    end
    $display("FOUR-STATE PASS: no unknown or wrong output over %0d cclk cycles after reset", checked_cycles);
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
