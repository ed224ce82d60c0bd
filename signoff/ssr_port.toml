# Port partition: implementation side of the sign-off configuration
include = ["signoff/ssr_port.limits.toml", "signoff/ssr_port_checks.toml"]
design = "designs/ssr_port.json"
patience = 2

[files]
synth = "build/flow/ssr_port/synth/ssr_port.v"
def = "build/flow/ssr_port/final/ssr_port.def"
gds = "build/flow/ssr_port/final/ssr_port.gds"
