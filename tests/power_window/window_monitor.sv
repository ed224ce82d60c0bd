// Activity of the workload run in 50 ns bins over the power window, as a second top beside the bench
`timescale 1ns / 100fs
module power_window_monitor;
  localparam int PORTS = 8;
  localparam int LANES = 9;
  localparam int MAX_BINS = 400;
  localparam real BIN_NS = 50.0;

  real from_ns;
  real to_ns;
  int  bin_count;
  bit  reported = 0;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)) begin
      $fatal(1, "WINDOW needs +window_from_ns and +window_to_ns");
    end
    bin_count = int'($ceil((to_ns - from_ns) / BIN_NS));
    if (to_ns <= from_ns || bin_count > MAX_BINS) begin
      $fatal(1, "WINDOW of %0.3f to %0.3f ns is empty or longer than %0d bins", from_ns, to_ns, MAX_BINS);
    end
    $display("WINDOW from %0.3f to %0.3f ns, %0d bins of %0.1f ns", from_ns, to_ns, bin_count, BIN_NS);
  end

  // Bin of the current time, or -1 outside the window. Each counter finds its own bin, so an edge on a
  // bin boundary can't race with the end of a bin.
  function automatic int bin_now();
    real now;
    now = $realtime;
    if (now < from_ns || now >= to_ns) begin
      return -1;
    end
    return int'($floor((now - from_ns) / BIN_NS));
  endfunction

  // Taps at the port pins and inside the lanes
  wire [PORTS-1:0]       port_cclk;
  wire [PORTS-1:0]       port_full;
  wire [PORTS-1:0]       port_half;
  wire [PORTS-1:0]       port_lclk;
  wire [PORTS-1:0]       port_valid;
  wire [PORTS*LANES-1:0] lane_valid;

`define POWER_WINDOW_PORT(n) \
  assign port_cclk[n] = dalkey_ssr_tb.dut.u_port``n.cclk; \
  assign port_full[n] = dalkey_ssr_tb.dut.u_port``n.lclk_full; \
  assign port_half[n] = dalkey_ssr_tb.dut.u_port``n.lclk_half; \
  assign port_lclk[n] = dalkey_ssr_tb.dut.u_port``n.lclk; \
  assign port_valid[n] = dalkey_ssr_tb.dut.u_port``n.stub_valid; \
  for (genvar l = 0; l < LANES; l++) begin : g_lanes_``n \
    assign lane_valid[n * LANES + l] = dalkey_ssr_tb.dut.u_port``n.g_lane[l].stub_valid_lane; \
  end

  `POWER_WINDOW_PORT(0)
  `POWER_WINDOW_PORT(1)
  `POWER_WINDOW_PORT(2)
  `POWER_WINDOW_PORT(3)
  `POWER_WINDOW_PORT(4)
  `POWER_WINDOW_PORT(5)
  `POWER_WINDOW_PORT(6)
  `POWER_WINDOW_PORT(7)

  // Counts
  int cclk_edges [MAX_BINS][PORTS];
  int full_edges [MAX_BINS][PORTS];
  int half_edges [MAX_BINS][PORTS];
  int valid_cycles [MAX_BINS][PORTS];
  int lane_stubs [MAX_BINS][PORTS*LANES];
  int hclk_edges [MAX_BINS];
  int sector_packets [MAX_BINS][2];
  int sector_stubs [MAX_BINS][2];

  // Rising edges count the clocks. Valids are sampled on the falling edge, where they stand still.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(posedge port_cclk[p]) begin
      automatic int b = bin_now();
      if (b >= 0) cclk_edges[b][p]++;
    end

    always @(posedge port_full[p]) begin
      automatic int b = bin_now();
      if (b >= 0) full_edges[b][p]++;
    end

    always @(posedge port_half[p]) begin
      automatic int b = bin_now();
      if (b >= 0) half_edges[b][p]++;
    end

    always @(negedge port_cclk[p]) begin
      automatic int b = bin_now();
      if (b >= 0 && port_valid[p] === 1'b1) valid_cycles[b][p]++;
    end

    always @(negedge port_lclk[p]) begin
      automatic int b = bin_now();
      if (b >= 0) begin
        for (int l = 0; l < LANES; l++) begin
          if (lane_valid[p * LANES + l] === 1'b1) lane_stubs[b][p * LANES + l]++;
        end
      end
    end
  end

  always @(posedge dalkey_ssr_tb.hclk) begin
    automatic int b = bin_now();
    if (b >= 0) hclk_edges[b]++;
  end

  // The streams send a packet every crossing, loaded or not, and a slot without a stub leaves as zero
  function automatic int stubs_in(logic valid, logic [63:0] data);
    if (valid !== 1'b1) return 0;
    return int'(data[63:32] != '0) + int'(data[31:0] != '0);
  endfunction

  always @(negedge dalkey_ssr_tb.cclk) begin
    automatic int b = bin_now();
    if (b >= 0) begin
      sector_packets[b][0] += (dalkey_ssr_tb.sector0_valid & dalkey_ssr_tb.sector0_last) === 1'b1;
      sector_packets[b][1] += (dalkey_ssr_tb.sector1_valid & dalkey_ssr_tb.sector1_last) === 1'b1;
      sector_stubs[b][0] += stubs_in(dalkey_ssr_tb.sector0_valid, dalkey_ssr_tb.sector0_data);
      sector_stubs[b][1] += stubs_in(dalkey_ssr_tb.sector1_valid, dalkey_ssr_tb.sector1_data);
    end
  end

  // One line a bin, written once the window has passed
  function automatic string port_list(int counts [PORTS]);
    string text;
    text = "";
    foreach (counts[p]) text = {text, p == 0 ? "" : ",", $sformatf("%0d", counts[p])};
    return text;
  endfunction

  initial begin
    wait (bin_count > 0);
    #(to_ns - $realtime);
    for (int b = 0; b < bin_count; b++) begin
      string lanes;
      lanes = "";
      for (int i = 0; i < PORTS * LANES; i++) begin
        lanes = {lanes, i == 0 ? "" : ",", $sformatf("%0d", lane_stubs[b][i])};
      end
      $display("WINDOW BIN %0d %0.3f %0.3f cclk=%s full=%s half=%s valid=%s lanes=%s hclk=%0d sector_packets=%0d,%0d sector_stubs=%0d,%0d",
               b, from_ns + b * BIN_NS, b == bin_count - 1 ? to_ns : from_ns + (b + 1) * BIN_NS,
               port_list(cclk_edges[b]), port_list(full_edges[b]), port_list(half_edges[b]),
               port_list(valid_cycles[b]), lanes, hclk_edges[b],
               sector_packets[b][0], sector_packets[b][1],
               sector_stubs[b][0], sector_stubs[b][1]);
    end
    $display("WINDOW END %0.3f", $realtime);
    reported = 1;
  end

  final begin
    if (!reported) begin
      $display("WINDOW RUN ENDED at %0.3f ns, before the window's end", $realtime);
    end
  end
endmodule
