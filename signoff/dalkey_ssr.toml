# Top level, release 1.6: built anew from the RTL with the memories' clock gates, on release 1.6's port
include = ["signoff/dalkey_ssr.limits.toml", "signoff/dalkey_ssr_bumps.toml", "signoff/dalkey_ssr_checks.toml"]
design = "designs/dalkey_ssr_eco.json"
patience = 4

[files]
synth = "build/flow/dalkey_ssr/synth/dalkey_ssr.v"
def = "build/flow/dalkey_ssr/final/dalkey_ssr.def"
gds = "build/flow/dalkey_ssr/final/dalkey_ssr.gds"

# The port of the rate mux ECO, whose own run judged these views and GDS. The top's flow copies them from
# that port's folder, so that a later port run leaves them alone.
[[macro]]
name = "ssr_port"
lef = "build/flow/dalkey_ssr/port/ssr_port.lef"
gds = "build/flow/dalkey_ssr/port/ssr_port.gds"
lib = { slow = "build/flow/dalkey_ssr/port/ssr_port_SS.lib", typical = "build/flow/dalkey_ssr/port/ssr_port_TT.lib", fast = "build/flow/dalkey_ssr/port/ssr_port_FF.lib" }
report = "build/signoff/ssr_port_eco/report.json"

# The chip's floorplan takes release 1.6 as it took releases 1.1 to 1.5: same die, rows, pins and pin order
[frozen]
start = "signoff/frozen/dalkey_ssr_release_1_1.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "releases 1.2 to 1.5 are laid out anew on release 1.1's floorplan; the start is the die, rows, macros and pins of release 1.1's routed top, which scripts/frame_def.py cut from it"

# The sustained workload: every word clock and cclk at its rate and every lane at three stubs a crossing
# (section "Power and drop on the sustained workload (release 1.3)" of the design plan). Each SRAM draws
# more than the specification's 1.2 mW of its Liberty's power there, so nothing is added to it.
[power]
from_ns = 5400.0
to_ns = 6100.0

# The plan's prediction for the design on the window, 85 mW, with 5% allowance
[[goal]]
figure = "power_mw"
max = 89.0
