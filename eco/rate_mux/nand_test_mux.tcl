# NAND-NAND rate mux, NAND-NAND test mux, one threshold voltage
set eco_cells {
  {swap u_rate_mux/u_and_full/u_cell NAND2x1_ASAP7_75t_R}
  {swap u_rate_mux/u_and_half/u_cell NAND2x1_ASAP7_75t_R}
  {swap u_rate_mux/u_or_rate/u_cell NAND2x1_ASAP7_75t_R}
  {replace u_rate_mux/u_test_mux/u_cell NAND2x2_ASAP7_75t_R
    {A new:u_rate_mux/u_test_mux/clock_n B new:u_rate_mux/u_test_mux/test_clock_n Y pin:u_rate_mux/u_test_mux/u_cell/Y}}
  {add u_rate_mux/u_test_mux/u_gate_clk NAND2x1_ASAP7_75t_R
    {A pin:u_rate_mux/u_test_mux/u_cell/A1 B pin:u_rate_mux/u_test_mux/u_cell/A2 Y new:u_rate_mux/u_test_mux/clock_n}}
  {add u_rate_mux/u_test_mux/u_gate_tclk NAND2xp5_ASAP7_75t_R
    {A pin:u_rate_mux/u_test_mux/u_cell/B1 B pin:u_rate_mux/u_test_mux/u_cell/B2 Y new:u_rate_mux/u_test_mux/test_clock_n}}
}
