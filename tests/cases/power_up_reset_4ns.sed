# The power-up reset is released on the hclk edge at 4 ns instead of 16 ns, before the first lane clock
# edge of the slowest mux start
s/^  localparam realtime SHORTEST_RESET_NS = 16\.0;/  localparam realtime SHORTEST_RESET_NS = 4.0;/
