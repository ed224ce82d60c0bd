// Stream outputs after the core reset has acted: no unknown control, and no unknown data in a valid word
module output_unknown_check (
  input logic        clk,
  input logic        core_reset,
  input logic [63:0] sector0_data,
  input logic [4:0]  sector0_slot,
  input logic        sector0_valid,
  input logic        sector0_last,
  input logic [63:0] sector1_data,
  input logic [4:0]  sector1_slot,
  input logic        sector1_valid,
  input logic        sector1_last
);

  bit reset_seen = 0;
  bit reset_done = 0;
  int checked = 0;
  int valid_words = 0;
  int unknown = 0;

  always @(posedge clk) begin
    if (core_reset === 1'b1) begin
      reset_seen <= 1;
    end
    if (reset_seen && core_reset === 1'b0) begin
      reset_done <= 1;
    end
  end

  always @(negedge clk) begin
    if (reset_done) begin
      checked++;
      valid_words += (sector0_valid === 1'b1) + (sector1_valid === 1'b1);
      if ($isunknown({sector0_valid, sector0_last, sector0_slot, sector1_valid, sector1_last, sector1_slot})
          || (sector0_valid !== 1'b0 && $isunknown(sector0_data))
          || (sector1_valid !== 1'b0 && $isunknown(sector1_data))) begin
        unknown++;
        if (unknown <= 5) begin
          $error("%m: unknown stream output at %0.3f ns: %b %h %b %h", $realtime, sector0_valid, sector0_data,
                 sector1_valid, sector1_data);
        end
      end
    end
  end

  final begin
    $display("OUTPUT CHECK %m: %0d cycles after reset, %0d valid words, %0d with an unknown output", checked,
             valid_words, unknown);
  end

endmodule

bind dalkey_ssr output_unknown_check u_output_unknown_check (.clk(cclk_root), .*);
