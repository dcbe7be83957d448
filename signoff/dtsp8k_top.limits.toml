# dtsp8k_top: the specification's limits for the top level of the 8,192-bin
# derivative at the 85 MHz grade (two 1024x64 offset macros and four
# dtsp8k_slice instances; every clock, mode and port budget as in the top of
# the 16,384-bin design)
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.353]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets, functional mode
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.4, 5.3]

[[timing.port]]
name = "laser_*"
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "host_ready"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "host_*"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Throughput: full profile within 8,500 core cycles of the last shot's final
# bin (8,192 bins at one bin per clock, with the decode pipeline's margin of
# the 16,384-bin design's 17,000 scaled with the bin count)
[[goal]]
figure = "bench_profile_cycles"
max = 8500

# Outline: the derivative's strip is not 4.5:1 (its slice keeps the two-by-two
# banks of the 16,384-bin slice, so the strip is as long and about two thirds
# as high); the outline is fixed at the derivative's RTL freeze from 52%
# slice utilization and added here then as a goal on die_area_um2
