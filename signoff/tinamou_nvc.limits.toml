# Tinamou-NVC top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# the top level's own cells, partitions excluded: twice the corrected planned
# size of 34,000 (the first synthesis gave 33,848 against the first estimate
# of 18,000; the shared solver takes about 15,700 of them)
cells = 68000

[limits]
# the 3% static drop is shared out: 1.5% at the top, 1.5% in each partition
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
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
name = "axil_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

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

# port budgets by interface
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ch0_*", "ch1_*", "ch2_*", "ch3_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_dump_cycles_per_codeword"
max = 532

[[goal]]
figure = "restore_cycles_per_codeword_at_8_roots"
value = "bench_restore_cycles_per_codeword * bench_chien_roots / 8"
max = 532

[[goal]]
figure = "bench_chien_roots"
min = 4
max = 8

# outline: four partitions at 52% start utilization in a row with channels of
# at most 30 um, and the top's strip, in a 5:1 rectangle (about 5,196 x 1,039 um)
[[goal]]
figure = "die_area_um2"
max = 5400000
