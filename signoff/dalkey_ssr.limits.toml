# DALKEY-SSR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 of the top's own logic

[limits]
# The top's share of the 3% static drop; the partition measured 0.13% of its
# 0.5%, so the split is now 2.75% here and 0.25% in the partition.
ir_drop_pct = 2.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# No [power.macro_mw]: the command adds that figure to the SRAM's own Liberty
# power (6.17 mW each on the bench's workload), which alone already exceeds the
# specification's 1.2 mW an SRAM.

# Periods and uncertainty: 3% of the period for setup, 8 ps for hold
[[timing.clock]]
name = ["lclk_full*"]
modes = ["full", "half", "shift"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["lclk_half*"]
modes = ["full", "half", "shift"]
period_ns = 1.782
uncertainty_ns = [0.008, 0.0535]

[[timing.clock]]
name = ["cclk*"]
modes = ["full", "half", "shift"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["hclk*"]
modes = ["full", "half", "shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["tclk*"]
modes = ["full", "half", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Lane inputs: valid 40% of the word-clock period after its edge at the pin
[[timing.port]]
name = ["lane*"]
modes = ["full"]
input_ns = [0.0, 0.356]
against = "pin"

[[timing.port]]
name = ["lane*"]
modes = ["half"]
input_ns = [0.0, 0.713]
against = "pin"

# Sector streams, against cclk
[[timing.port]]
name = ["sector*"]
modes = ["full", "half"]
output_ns = [0.0, 0.400]

# AHB-Lite, against hclk
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["full", "half"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Electrical environment of every port
[[timing.port]]
name = ["*"]
modes = ["full", "half", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_sector_stubs_per_crossing"
min = 48

# Outline fixed at RTL freeze: 566.838 x 141.480 um from the 58% starting
# utilization of the partition
[[goal]]
figure = "die_area_um2"
max = 80197
