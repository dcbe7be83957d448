# ==============================================================================
#  dtsp8k_top_100mhz.toml     Sign-off of the 8,192-bin top, 100 MHz
# ==============================================================================

include = ["signoff/dtsp8k_top_100mhz.limits.toml", "signoff/dtsp8k_top.common.toml"]
design  = "designs/dtsp8k_top_100mhz.json"

[vars]
slice_signoff = "dtsp8k_slice_100mhz"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

# The functional mode's constraints are the grade's, and scan shift is the
# same at both grades.
[[mode]]
name = "func"
sdc  = ["constraints/dtsp8k_top.func_100mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtsp8k_top.shift.sdc"]

# ------------------------------------------------------------------------------
#  Views written by the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/dtsp8k_top/synth/dtsp8k_top.v"
def   = "build/dtsp8k_top/final/dtsp8k_top.def"
gds   = "build/dtsp8k_top/final/dtsp8k_top.gds"

# ------------------------------------------------------------------------------
#  Probe bench
# ------------------------------------------------------------------------------

# The same bench at 8,192 bins with a probe bound into every SRAM macro: the
# ADC port to bank write latency (at most 10 cycles) and bins preloaded near
# the ends of their range. Sign-off's own bench may not reach inside the
# design.
[[extra_bench]]
top       = "dtsp_tb"
files     = ["tb/dtsp_tb_pkg.sv", "tb/dtsp_tb_shots.sv", "tb/dtsp_tb_host.sv", "tb/dtsp_tb_ring.sv",
             "tb/dtsp_tb.sv", "tb/dtsp_tb_probe.sv"]
defines   = ["DTSP8K"]
timescale = "1ns/1ps"
plusargs  = ["+test=headroom", "+test=workload"]
