# dtsp_top_100mhz: the specification's limits for the top level at the 100 MHz grade
# (a 200 MS/s ADC clock halved; every other clock, mode, port budget, outline
# and bar as at the 85 MHz grade, so that one layout serves both grades)
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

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

# Throughput: full profile within 17,000 core cycles of the last shot's final bin
[[goal]]
figure = "bench_profile_cycles"
max = 17000

# Outline fixed at RTL freeze: a 4.5:1 strip around four slices at 52%
# utilization; at most the 7,685.28 um strip of the freeze made 4.5:1
[[goal]]
figure = "die_area_um2"
max = 13150000

[[goal]]
figure = "strip_aspect"
value = "die_width_um / die_height_um"
min = 4.48
max = 4.52

# Power at the 100 MHz grade, on the sign-off workload, each slice counted
# with its own run: release 2.0 measured 49.64 mW; the power-recovery release
# takes at least 10% off, on the same bench, workload, outline, pins and
# timing bars
[[goal]]
figure = "power_mw"
max = 44.60
