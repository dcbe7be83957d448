# ==============================================================================
#  dtsp_slice.func.sdc       Slice constraints, functional mode, 85 MHz
# ==============================================================================

set core_period            11.764
set core_setup_uncertainty 0.353

set slice_input_budget     6.0
set slice_output_budget    7.0

source [file join [file dirname [info script]] dtsp_slice.func_shared.sdc]
