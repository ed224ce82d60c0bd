# NAND-NAND rate mux and test mux. Each stage's size and threshold voltage are chosen with the timer on the
# routed ECO: the word clock's rise and fall delays from the top's pin come out equal, and each clock's
# arrival at the lane tree's root buffer stays near release 1.0's (full rate within 4 ps early at SS and no
# later at FF, tclk no later at FF), since the lane inputs' setup and the shift-mode hold between the lane
# and cclk trees were closed against those arrivals. The clock buffers at the port pins change threshold
# voltage only.
set eco_cells {
  {swap driver:u_rate_mux/u_and_full/u_cell/A BUFx12f_ASAP7_75t_R}
  {swap driver:u_rate_mux/u_and_half/u_cell/A BUFx12f_ASAP7_75t_R}
  {swap driver:u_rate_mux/u_test_mux/u_cell/B1 BUFx12f_ASAP7_75t_SL}
  {swap u_rate_mux/u_and_full/u_cell NAND2x1_ASAP7_75t_R}
  {swap u_rate_mux/u_and_half/u_cell NAND2x1_ASAP7_75t_R}
  {swap u_rate_mux/u_or_rate/u_cell NAND2xp67_ASAP7_75t_R}
  {replace u_rate_mux/u_test_mux/u_cell NAND2x1_ASAP7_75t_R
    {A new:u_rate_mux/u_test_mux/clock_n B new:u_rate_mux/u_test_mux/test_clock_n Y pin:u_rate_mux/u_test_mux/u_cell/Y}}
  {add u_rate_mux/u_test_mux/u_gate_clk NAND2x1_ASAP7_75t_R
    {A pin:u_rate_mux/u_test_mux/u_cell/A1 B pin:u_rate_mux/u_test_mux/u_cell/A2 Y new:u_rate_mux/u_test_mux/clock_n}}
  {add u_rate_mux/u_test_mux/u_gate_tclk NAND2x1_ASAP7_75t_SL
    {A pin:u_rate_mux/u_test_mux/u_cell/B1 B pin:u_rate_mux/u_test_mux/u_cell/B2 Y new:u_rate_mux/u_test_mux/test_clock_n}}
}
