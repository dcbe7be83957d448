# ==============================================================================
#  dtsp8k_slice_100mhz.toml   Sign-off of the 8,192-bin slice, 100 MHz
# ==============================================================================

include = ["signoff/dtsp8k_slice_100mhz.limits.toml", "signoff/dtsp8k_slice.common.toml"]
design  = "designs/dtsp8k_slice_100mhz.json"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

# The functional mode's constraints are the grade's, and scan shift is the
# same at both grades.
[[mode]]
name = "func"
sdc  = ["constraints/dtsp8k_slice.func_100mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtsp8k_slice.shift.sdc"]

# ------------------------------------------------------------------------------
#  Port budgets of the grade
# ------------------------------------------------------------------------------

# The top's transport routes take about 4 ns at both grades, so each budget
# is 1.0 ns below the 85 MHz one: inputs arrive up to 5.0 ns after the mean
# clock, and outputs leave the top 6.0 ns.
[[timing.port]]
name     = ["rst_core_n", "region_en", "code_sel", "acq_*", "dec_start"]
input_ns = [0.1, 5.0]

[[timing.port]]
name      = ["corr_valid", "corr_data"]
output_ns = [0.0, 6.0]
