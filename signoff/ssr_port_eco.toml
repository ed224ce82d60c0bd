# Port partition, release 1.1: release 1.0's routed port with the rate mux ECO
include = ["signoff/ssr_port.limits.toml", "signoff/ssr_port_checks.toml"]
name = "ssr_port_eco"
design = "designs/ssr_port_eco.json"
patience = 2

[vars]
eco = "build/eco/ssr_port"

# The ECO changes no function, so release 1.0's synthesis stands for the patched RTL
[files]
synth = "build/flow/ssr_port/synth/ssr_port.v"
def = "$eco/final/ssr_port.def"
gds = "$eco/final/ssr_port.gds"

[frozen]
start = "build/flow/ssr_port/final/ssr_port.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"]
except = [
  "clkbuf_0_lclk_full", "clkbuf_0_lclk_half", "clkbuf_0_tclk",
  "u_rate_mux.u_and_full.u_cell", "u_rate_mux.u_and_half.u_cell", "u_rate_mux.u_or_rate.u_cell",
  "u_rate_mux.u_test_mux.u_cell", "u_rate_mux.u_test_mux.u_gate_clk", "u_rate_mux.u_test_mux.u_gate_tclk",
  "_07410_", "_07546_", "_07547_", "_07548_", "_07615_", "_07951_", "_07952_", "test_mode",
  "clknet_0_lclk_full", "clknet_0_lclk_half", "clknet_0_tclk",
  "u_rate_mux/u_test_mux/clock_n", "u_rate_mux/u_test_mux/test_clock_n", "clknet_leaf_36__07410_"]
reason = """the ECO changes the threshold voltage of the three clock buffers at the port pins, puts NAND cells in place of the rate mux's AND, OR and AO22 cells, adds the test mux's two NAND gates, and routes again the nets of the changed cells' pins; logic is not kept, because every lane register's clock now passes the new cells, and the equivalence with the patched RTL stands for it; the router also added one via stack to the lane tree's leaf net beside the test mux"""

# The ECO's size, as the plan states it
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_resized"
max = 7

[[goal]]
figure = "nets_rerouted"
max = 14
