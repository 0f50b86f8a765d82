# Tinamou-NVC channel partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 14,000 cells
cells = 28000

[limits]
# the 3% static drop is shared out: 1.5% in the partition, 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8
max_delay_ns = 7.5

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# outline: the partition at 52% start utilization (839,730 um2 at the RTL
# freeze), with about 5% for the changes that closure may bring
[[goal]]
figure = "die_area_um2"
max = 880000
