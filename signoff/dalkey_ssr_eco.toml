# Top level, release 1.1: release 1.0's routed top on the port of the rate mux ECO
include = ["signoff/dalkey_ssr.limits.toml", "signoff/dalkey_ssr_bumps.toml", "signoff/dalkey_ssr_checks.toml"]
name = "dalkey_ssr_eco"
design = "designs/dalkey_ssr_eco.json"
patience = 4

[vars]
eco = "build/eco/dalkey_ssr"

[files]
synth = "build/flow/dalkey_ssr/synth/dalkey_ssr.v"
def = "$eco/final/dalkey_ssr.def"
gds = "$eco/final/dalkey_ssr.gds"

# The port of the ECO, whose own run judged these views and GDS
[[macro]]
name = "ssr_port"
lef = "$eco/port/ssr_port.lef"
gds = "$eco/port/ssr_port.gds"
lib = { slow = "$eco/port/ssr_port_SS.lib", typical = "$eco/port/ssr_port_TT.lib", fast = "$eco/port/ssr_port_FF.lib" }
report = "build/signoff/ssr_port_eco/report.json"

[frozen]
start = "build/flow/dalkey_ssr/final/dalkey_ssr.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top keeps release 1.0's netlist, placement and wiring; its DEF is release 1.0's routed DEF, copied, and the check refuses a start that is the final layout itself, so it compares the netlist with release 1.0's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
