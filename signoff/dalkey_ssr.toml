# Top level: implementation side of the sign-off configuration
include = ["signoff/dalkey_ssr.limits.toml", "signoff/dalkey_ssr_bumps.toml", "signoff/dalkey_ssr_checks.toml"]
design = "designs/dalkey_ssr.json"
patience = 4

[files]
synth = "build/flow/dalkey_ssr/synth/dalkey_ssr.v"
def = "build/flow/dalkey_ssr/final/dalkey_ssr.def"
gds = "build/flow/dalkey_ssr/final/dalkey_ssr.gds"

# The port's views and GDS as the top's layout was built on them (its flow copies
# them from the port's run), so that a later port run leaves them alone
[[macro]]
name = "ssr_port"
lef = "build/flow/dalkey_ssr/port/ssr_port.lef"
gds = "build/flow/dalkey_ssr/port/ssr_port.gds"
lib = { slow = "build/flow/dalkey_ssr/port/ssr_port_SS.lib", typical = "build/flow/dalkey_ssr/port/ssr_port_TT.lib", fast = "build/flow/dalkey_ssr/port/ssr_port_FF.lib" }
