# ==============================================================================
#  dtsp_slice.func_100mhz.sdc Slice constraints, functional mode, 100 MHz
# ==============================================================================

set core_period            10.000
set core_setup_uncertainty 0.300

# The top's transport routes keep the same 4 ns or so at both grades, so the
# budgets shrink by 1.0 ns and the slice keeps 5.0 ns to its input registers
# and 4.0 ns from its clock to the corr pins.
set slice_input_budget     5.0
set slice_output_budget    6.0

source [file join [file dirname [info script]] dtsp_slice.func_shared.sdc]
