// Bin memory of one port: one stub is written into half of a 64-bit word.
// Each of the macro's two clock pins sits behind a clock gate of its own, open
// only in a cycle that writes or reads: the macro draws its clock energy on
// every edge of a running clock, whatever its enables say. Both enables come
// straight from registers, so each gate has them a whole cycle ahead of its
// edge, and the macro sees the same edges as before in every cycle that uses
// it. scan_en opens both gates, as it does every gate of the design.
module ssr_bin_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [1:0]  write_half,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clock;
  logic read_clock;

  ssr_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  ssr_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  // The stub goes to both halves and the mask picks one, so only 32 data
  // nets and two mask groups reach the macro.
  fakeregfile_128x64 u_sram (
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({write_data, write_data}),
    .wmask_in  ({{32{write_half[1]}}, {32{write_half[0]}}}),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
