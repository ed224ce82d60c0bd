// Register clock gates in the top-level bench: each bin writer's fill counts against a shadow on the ungated
// clock that follows release 1.1's rule, and the bridge's answer registers against a shadow of release 1.1's
// ungated registers in every cycle of an access; besides, no port may drive read data outside its
// acknowledge
module count_gate_check (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       local_flush,
  input logic       bin_clear,
  input logic [3:0] bin_index,
  input logic       judge_valid,
  input logic       local_enable,
  input logic       in_window,
  input logic [4:0] judge_bin,
  input logic [3:0] fill_count [32],
  input logic       count_clock
);

  logic [3:0] shadow [32];
  logic [3:0] shadow_now;
  logic       shadow_store;
  bit         reset_seen = 0;
  int         changes = 0;
  int         mismatches = 0;
  int         unknown_clocks = 0;
  longint     cycles = 0;
  longint     edges = 0;

  assign shadow_now = shadow[judge_bin];
  assign shadow_store = judge_valid & local_enable & in_window & (shadow_now != 4'd8);

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1;
    end
    for (int entry = 0; entry < 32; entry++) begin
      if (rst || local_flush || (bin_clear && bin_index == entry[4:1])) begin
        shadow[entry] <= '0;
        changes += reset_seen && shadow[entry] != 0;
      end else if (shadow_store && judge_bin == entry[4:0]) begin
        shadow[entry] <= shadow_now + 4'd1;
        changes += reset_seen;
      end
    end
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      for (int entry = 0; entry < 32; entry++) begin
        if (fill_count[entry] !== shadow[entry]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $error("%m: fill count %0d is %h, ungated %h at %0.3f ns", entry, fill_count[entry], shadow[entry],
                   $realtime);
          end
        end
      end
    end
  end

  always @(count_clock) begin
    if (reset_seen && $isunknown(count_clock)) begin
      unknown_clocks++;
    end
  end

  // Share of cycles in which the gate passes the clock
  always @(posedge clk) begin
    cycles += reset_seen;
  end

  always @(posedge count_clock) begin
    edges += reset_seen;
  end

  final begin
    $display("COUNT CHECK %m: %0d changes of a fill count, %0d mismatches, %0d unknown clock events, gate open in %0d of %0d cycles",
             changes, mismatches, unknown_clocks, edges, cycles);
  end

endmodule

module answer_gate_check (
  input logic        clk,
  input logic        rst,
  input logic        answer_enable,
  input logic [1:0]  bus_state,
  input logic [7:0]  port_ack,
  input logic [31:0] port_rdata [8],
  input logic [31:0] answer_rdata [8]
);

  logic [31:0] shadow [8];
  logic [1:0]  state_before = '0;
  bit          reset_seen = 0;
  int          access_cycles = 0;
  int          first_cycles = 0;
  int          mismatches = 0;
  int          loose_data = 0;
  longint      cycles = 0;
  longint      edges = 0;

  always @(posedge clk) begin
    if (answer_enable === 1'b1) begin
      edges += reset_seen;
    end
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1;
    end
    shadow <= port_rdata;
    cycles += reset_seen;
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      if (bus_state === 2'd1) begin
        access_cycles++;
        first_cycles += state_before === 2'd0;
        for (int p = 0; p < 8; p++) begin
          if (answer_rdata[p] !== shadow[p]) begin
            mismatches++;
            if (mismatches <= 5) begin
              $error("%m: answer %0d is %h in an access, ungated %h at %0.3f ns", p, answer_rdata[p], shadow[p],
                     $realtime);
            end
          end
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (port_ack[p] !== 1'b1 && port_rdata[p] !== '0) begin
          loose_data++;
          if (loose_data <= 5) begin
            $error("%m: port %0d drives %h outside its acknowledge at %0.3f ns", p, port_rdata[p], $realtime);
          end
        end
      end
    end
    state_before = bus_state;
  end

  final begin
    $display("ANSWER CHECK %m: %0d access cycles (%0d first cycles), %0d mismatches, %0d cycles of port data outside an acknowledge, gate open in %0d of %0d cycles",
             access_cycles, first_cycles, mismatches, loose_data, edges, cycles);
  end

endmodule

bind ssr_bin_writer count_gate_check u_count_gate_check (.*);
bind ssr_reg_bridge answer_gate_check u_answer_gate_check (.*);
