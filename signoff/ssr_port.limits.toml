# DALKEY-SSR port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 of one partition

[limits]
ir_drop_pct = 0.25             # the partition's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
name = ["tclk*"]
modes = ["full", "half", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline fixed at RTL freeze: 53.244 x 132.840 um at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7073
