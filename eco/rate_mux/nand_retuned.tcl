# NAND-NAND rate mux and test mux of release 1.6: release 1.5's table with the combiner one size up. On
# release 1.6's routed port the full-rate clock's fall reached the mux output 1.1 ps faster than its rise at
# SS, and the larger combiner brings every corner's shortest phase back to release 1.4's or better (make
# eco-cell-search with ECO_SEARCH_WIDE=1 and ECO_SEARCH_PHASES=1). The full-rate clock reaches the lane tree's
# root 2.4 ps earlier at SS and 1.5 ps earlier at FF, and tclk's path is unchanged.
set eco_cells {
  {swap driver:u_rate_mux/u_and_full/u_cell/A BUFx12f_ASAP7_75t_R}
  {swap driver:u_rate_mux/u_and_half/u_cell/A BUFx12f_ASAP7_75t_R}
  {swap driver:u_rate_mux/u_test_mux/u_cell/B1 BUFx12f_ASAP7_75t_SL}
  {swap u_rate_mux/u_and_full/u_cell NAND2x1_ASAP7_75t_R}
  {swap u_rate_mux/u_and_half/u_cell NAND2x1_ASAP7_75t_R}
  {swap u_rate_mux/u_or_rate/u_cell NAND2x1_ASAP7_75t_R}
  {replace u_rate_mux/u_test_mux/u_cell NAND2x1_ASAP7_75t_R
    {A new:u_rate_mux/u_test_mux/clock_n B new:u_rate_mux/u_test_mux/test_clock_n Y pin:u_rate_mux/u_test_mux/u_cell/Y}}
  {add u_rate_mux/u_test_mux/u_gate_clk NAND2x1_ASAP7_75t_R
    {A pin:u_rate_mux/u_test_mux/u_cell/A1 B pin:u_rate_mux/u_test_mux/u_cell/A2 Y new:u_rate_mux/u_test_mux/clock_n}}
  {add u_rate_mux/u_test_mux/u_gate_tclk NAND2x1_ASAP7_75t_SL
    {A pin:u_rate_mux/u_test_mux/u_cell/B1 B pin:u_rate_mux/u_test_mux/u_cell/B2 Y new:u_rate_mux/u_test_mux/test_clock_n}}
}
