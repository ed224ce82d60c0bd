# The test mux cell of the rate mux under another name, in the port netlist and in its SPEF name map: the duty
# cycle run must fail to find the mux output
s|\\u_rate_mux/u_test_mux/u_cell |\\u_rate_mux/u_test_mux/u_cell_moved |
s|^\(\*[0-9]* u_rate_mux\\/u_test_mux\\/u_cell\)$|\1_moved|
