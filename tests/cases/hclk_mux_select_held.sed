# Pin A of u_hclk_mux's inverter held at 0, as the mutant draw makes it: the instance takes a copy of the
# test clock mux with that one pin changed, so that in test mode its root is hclk | tclk
s/^  ssr_test_clock_mux u_hclk_mux ($/  ssr_test_clock_mux_held u_hclk_mux (/
$a\
\
module ssr_test_clock_mux_held (\
  input  logic clk,\
  input  logic tclk,\
  input  logic test_mode,\
  output logic clk_out\
);\
\
  logic functional_select;\
\
  INVx2_ASAP7_75t_R u_invert (\
    .A (1'b0),\
    .Y (functional_select)\
  );\
\
  AO22x2_ASAP7_75t_R u_cell (\
    .A1 (clk),\
    .A2 (functional_select),\
    .B1 (tclk),\
    .B2 (test_mode),\
    .Y  (clk_out)\
  );\
\
endmodule
