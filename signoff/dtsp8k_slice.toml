# ==============================================================================
#  dtsp8k_slice.toml          Sign-off of the 8,192-bin slice, 85 MHz
# ==============================================================================

include = ["signoff/dtsp8k_slice.limits.toml", "signoff/dtsp8k_slice.common.toml"]
design  = "designs/dtsp8k_slice.json"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

# The functional mode's constraints are the grade's, and scan shift is the
# same at both grades.
[[mode]]
name = "func"
sdc  = ["constraints/dtsp8k_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtsp8k_slice.shift.sdc"]

# ------------------------------------------------------------------------------
#  Port budgets of the grade
# ------------------------------------------------------------------------------

# The slice's pins face the top's transport flops. Inputs arrive up to 6.0 ns
# after the mean clock because the launching flops sit in the top region, up
# to 6.6 mm of buffered Metal5 from the far slice. Outputs leave the top 7.0 ns
# to reach the capture flop in the next channel.
[[timing.port]]
name     = ["rst_core_n", "region_en", "code_sel", "acq_*", "dec_start"]
input_ns = [0.1, 6.0]

[[timing.port]]
name      = ["corr_valid", "corr_data"]
output_ns = [0.0, 7.0]
