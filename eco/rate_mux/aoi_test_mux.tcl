# NAND-NAND rate mux, and the test mux as an AOI22 and an inverter
set eco_cells {
  {swap u_rate_mux/u_and_full/u_cell NAND2x1_ASAP7_75t_R}
  {swap u_rate_mux/u_and_half/u_cell NAND2x1_ASAP7_75t_R}
  {swap u_rate_mux/u_or_rate/u_cell NAND2x1_ASAP7_75t_R}
  {replace u_rate_mux/u_test_mux/u_cell INVx2_ASAP7_75t_R
    {A new:u_rate_mux/u_test_mux/clock_n Y pin:u_rate_mux/u_test_mux/u_cell/Y}}
  {add u_rate_mux/u_test_mux/u_gate AOI22x1_ASAP7_75t_R
    {A1 pin:u_rate_mux/u_test_mux/u_cell/A1 A2 pin:u_rate_mux/u_test_mux/u_cell/A2 B1 pin:u_rate_mux/u_test_mux/u_cell/B1
     B2 pin:u_rate_mux/u_test_mux/u_cell/B2 Y new:u_rate_mux/u_test_mux/clock_n}}
}
