# Port partition, release 1.6: built anew from the RTL on release 1.1's outline, rows and pins, with
# the rate mux ECO (release 1.6's cell table) and the lane-input ECO on the routed port
include = ["signoff/ssr_port.limits.toml", "signoff/ssr_port_checks.toml"]
name = "ssr_port_eco"
design = "designs/ssr_port_eco.json"
patience = 2

[vars]
eco = "build/eco/ssr_port"

# The ECO changes no function, so the port's synthesis stands for the patched RTL
[files]
synth = "build/flow/ssr_port/synth/ssr_port.v"
def = "$eco/final/ssr_port.def"
gds = "$eco/final/ssr_port.gds"

# The chip's floorplan and the top's grid take the port as release 1.1 left it
[frozen]
start = "signoff/frozen/ssr_port_release_1_1.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.6's port is built anew from changed RTL; the start is the die, rows and pins (supply straps included) of release 1.1's routed port, which scripts/frame_def.py cut from it"

# The sustained workload: every word clock and cclk at its rate and every lane at three stubs a crossing
# (section "Power and drop on the sustained workload (release 1.3)" of the design plan)
[power]
from_ns = 5400.0
to_ns = 6100.0

# The plan's prediction on the window, 5.6 mW, with 5% allowance
[[goal]]
figure = "power_mw"
max = 5.9
